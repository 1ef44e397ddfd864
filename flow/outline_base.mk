# Outline of the base block: 1.5 tall to 1 wide, the outline of the
# requirements. Make reads the plain variables, and the flow and its
# scripts the exported ones. Each figure here is the one that the flow used
# before the outline had a file of its own, so that the base rebuilds
# unchanged.

# Build folder, functional period of the flow and cell name of the views.
# The one base layout serves both speed grades and is built at the
# 1.1 GHz grade's period.
OUTLINE_BUILD := build/flow
OUTLINE_VIEWS := build/views
OUTLINE_PERIOD_PS := 909
OUTLINE_CELL := tamarack_zc

# Die of 2,170 sites by 651 rows, 1.5 tall to 1 wide, whose core puts the
# first synthesis (9,318.6 um2 of cells and macros) at 48%
export DIE_AREA = 0 0 117.18 175.77
export CORE_AREA = 2.16 2.16 115.02 173.61
# Height to width of the die, which the floorplan check holds within a row
export DIE_ASPECT = 3 2

# Register files: two columns of five, facing west
export MACRO_ARRANGEMENT = columns

# Regions of the placement scripts, as x on a plan of a core PLAN_WIDTH um
# wide, scaled to the measured core: the east end of the register files,
# the matcher's lanes, and the evictor's band, which ends at the first row
# that crosses the row probe and takes the matcher's lane bands
export PLAN_WIDTH = 115
export MACRO_BAND_EAST = 99
export MATCHER_BAND = 10 58
export EVICTOR_BAND = 60 80
export EVICTOR_ROW_PROBE = 40
export EVICTOR_LANES = matcher
export EVICTOR_FIRST_SIDE = east

# Spare lattice: two columns west of the files and one down the east strip
export SPARE_LATTICE = columns

# Configuration of the early sign-off of the placement
OUTLINE_EARLY_CONFIG := signoff/tamarack_zc_1g1.toml

# Section of the integration notes that holds the pin table: the whole page
PIN_TABLE_SECTION :=

# Width of the cell-free strip at the mouth of the channel between rows of
# register files: none, since the base's files stand in columns
export MACRO_CHANNEL_MOUTH = 0
