# Abstract of the router top

read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "view: [file tail $::env(VIEW_LEF)] from [file tail $::env(VIEW_ODB)]"
