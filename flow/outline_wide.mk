# Outline of the derivative tamarack_zc_wide: 1 tall to 1.5 wide, the same
# area and pin sides as the base (specification, Derivative with a wide
# outline). Make reads the plain variables, and the flow and its scripts
# the exported ones.

# Build folder, functional period of the flow and cell name of the views:
# the derivative is closed and signed off at 1000 ps
OUTLINE_BUILD := build/wide
OUTLINE_VIEWS := build/views_wide
OUTLINE_PERIOD_PS := 1000
OUTLINE_CELL := tamarack_zc_wide

# Die of 3,255 sites by 434 rows, 1 tall to 1.5 wide, 20,596.7 um2; the
# core, 2.16 um in from every edge, puts the first synthesis at 48.2%
export DIE_AREA = 0 0 175.77 117.18
export CORE_AREA = 2.16 2.16 173.61 115.02
export DIE_ASPECT = 2 3

# Register files: two rows of five along the north and south edges, with a
# channel free of files between them (rows), or the sample files in
# columns of two with the plane and selector files west of them (stacks)
export MACRO_ARRANGEMENT = rows

# Regions of the placement scripts, as x in um from the core's west edge
# (PLAN_WIDTH is the core's width): the east end of the register files,
# which leaves a 16 um packer strip, the matcher's lanes, and the evictor's
# band west of the files in the matcher's lane bands, first stage east,
# which ends at the first row that crosses the row probe. The evictor's
# band is 30 um wide, so that its lanes of 14.1 um hold their registers as
# sparsely as the base's of 21.4 um in 20 um. Lanes stacked in the channel
# between the rows, 5.3 um tall and 61 um long, overflowed that channel's
# horizontal tracks by 361 on 316 gcell edges, and a 20 um band west of the
# files by 15 (record Wide outline trial).
export PLAN_WIDTH = 171.45
export MACRO_BAND_EAST = 155.45
export MATCHER_BAND = 10 60
export EVICTOR_BAND = 62 92
export EVICTOR_ROW_PROBE = 40
export EVICTOR_LANES = matcher
export EVICTOR_FIRST_SIDE = east

# Spare lattice: the packer's groups down the east strip, the others in
# rows of 5, 4 and 5 points west of it, each point that falls on a file or
# its halo moved to the nearest rows
export SPARE_LATTICE = grid 5 4 5

# Configuration of the early sign-off of the placement
OUTLINE_EARLY_CONFIG := signoff/tamarack_zc_wide.toml

# Section of the integration notes that holds the pin table
PIN_TABLE_SECTION := Derivative with a wide outline

# Width of the cell-free strip at the mouth of the channel between the rows
# of register files, from the westmost files' west edge. It takes in the
# gap between the first and the second file of each row: with 15 um the
# last overflowing gcell edge lay 5 um east of the strip, below that gap
# (record Wide outline trial).
export MACRO_CHANNEL_MOUTH = 25
