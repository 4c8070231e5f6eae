# Start database of the ECO top's frozen table
#
# The ECO top keeps the frozen top's netlist, placement, routing and pins, and sign-off's frozen check compares
# its final layout with a start database. This script writes that start from the frozen top's final DEF, with
# the frozen partitions' abstracts, in the database schema of the OpenROAD that sign-off runs. A DEF start
# equal to the final DEF is refused by sign-off, and the router's own database is of a newer schema than
# sign-off reads.
#
# Environment: FLOW_HOME, START_DEF (the frozen top's final DEF), PARTITION_LEFS (the frozen partitions'
# abstracts), START_DB (the database to write).

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)

set block [ord::get_db_block]
puts "frozen start: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
write_db $::env(START_DB)
