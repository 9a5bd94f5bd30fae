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
# With several corners, each corner reads a run-time copy of the typical
# view under a library name of its own, written beside the level's build.
foreach macro $macro_names {
  if {[llength $corners] == 1} {
    read_liberty $library_dir/$macro.lib
    continue
  }
  set view_dir $::env(FLOW_BUILD)/$::env(LEVEL)/macro_views
  file mkdir $view_dir
  set handle [open $library_dir/$macro.lib]
  set text [read $handle]
  close $handle
  foreach corner $corners {
    set copy $view_dir/${macro}_$corner.lib
    if {![regsub {library\s*\(\s*[^)\s]+\s*\)} $text "library (${macro}_$corner)" renamed]} {
      error "platform: no library name in $library_dir/$macro.lib"
    }
    set handle [open $copy w]
    puts -nonewline $handle $renamed
    close $handle
    read_liberty -corner $corner $copy
  }
}

# read the hardened partition's timing view at the slow corner
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
