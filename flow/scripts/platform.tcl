# ASAP7 views for the own stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set vt_tags {}
foreach vt $::env(VT_LIST) {
  lappend vt_tags [string map {VT ""} $vt]
}

source $platform_dir/liberty_suppressions.tcl

# read the technology, cell and macro abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

# Read the slow corner alone unless the stage names its corners. A second
# corner needs its own copy of each macro view, since OpenSTA ignores a second
# read of one library (STA-1140). The macros ship a typical view only,
# derated in the SDC.
if {![info exists corners]} { set corners SS }
if {[llength $corners] > 1} {
  if {[llength $macro_names]} { error "platform: macros $macro_names have no view for each of the corners $corners" }
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach tag $vt_tags {
    set vt ${tag}VT
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty {*}$corner_option $library_dir/$file
    }
  }
}
foreach macro $macro_names {
  read_liberty $library_dir/$macro.lib
}

# read the hardened partition's timing view at the slow corner
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
