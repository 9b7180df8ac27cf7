# Abstract of a placed or routed level for the level above
source flow/common.tcl

read_libraries
read_db $::env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $build/$level.lef
