# Placement parasitics of one level

# Until the levels are routed, the flat checks read parasitics estimated from the placed
# database, written as one SPEF a corner (PREFIX_WC.spef and PREFIX_BC.spef). The inputs are
# CHECK_ODB and CHECK_SPEF_PREFIX in the environment.
set odb_file $::env(CHECK_ODB)
set prefix $::env(CHECK_SPEF_PREFIX)
file mkdir [file dirname $prefix]

# Read the corners' libraries
# The SRAM views serve both corners, so their second reading is left unreported.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1140
suppress_message STA 1212
define_corners WC BC
foreach corner {WC BC} process {SS FF} {
  foreach flavor {L R SL} {
    foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib
        SIMPLE 211120 .lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${flavor}VT_${process}_nldm_$date$suffix
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# Estimate and write the parasitics
puts "Reading $odb_file"
read_db $odb_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
file delete ${prefix}_WC.spef ${prefix}_BC.spef
estimate_parasitics -placement -spef_file $prefix.spef
# Name each file after its process corner, as sign-off names its extracted parasitics
foreach {corner process} {WC SS BC FF} {
  if {![file exists ${prefix}_$corner.spef]} {
    error "estimate_parasitics wrote no ${prefix}_$corner.spef"
  }
  file rename -force ${prefix}_$corner.spef ${prefix}_$process.spef
  puts "Wrote ${prefix}_$process.spef"
}
