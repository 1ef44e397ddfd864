# Corners and database of an ECO step

# Read both corners' Liberty and the database, unless the calling script
# has already
if {[ord::get_db_block] eq "NULL"} {
  define_corners slow fast
  foreach lib $::env(VIEW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::env(IN_DB)
}
