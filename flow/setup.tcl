# BUILD FOLDER
set build build/tsu
if {[info exists ::env(TSU_BUILD)]} {
  set build $::env(TSU_BUILD)
}

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
suppress_message STA 1212
suppress_message STA 1140

# LIBERTY
# The SRAM views are typical only, so both corners read the same file.
# RVT buffers are loaded only for the port driver of the constraints, and never placed.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${process}_nldm_2*.lib*]
  }
  read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_2*.lib*]
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Once the design is loaded: sub-1x drive cells are barred so that the kit update bans nothing,
# and DFFHQx4 has no scan twin.
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R}
  source $::platform/setRC.tcl
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
