# DEF of a layout database

set odb $::env(LAYOUT_ODB)
set def $::env(LAYOUT_DEF)
puts "odb-to-def: reading $odb"
read_db $odb
write_def $def
puts "odb-to-def: wrote $def"
