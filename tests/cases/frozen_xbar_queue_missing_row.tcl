# One row segment beside a pointer bank removed
# expect: rows

set block [ord::get_db_block]
set rows [$block getRows]
odb::dbRow_destroy [lindex $rows [expr {[llength $rows] / 2}]]
