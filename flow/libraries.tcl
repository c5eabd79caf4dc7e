# Fillet-CTA libraries

set platform $::env(FLOW_HOME)/platforms/asap7
set srams {fakeram7_256x34 fakeram_256x128 fakeram7_256x32 fakeram_256x64}
set flavors {L R SL}

# Read the technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}

# Read Liberty at the slow and fast corners, or those named in CORNERS, cells first so that the session's units are ps and fF
suppress_message STA 1212
set corner_tags {slow SS fast FF}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach flavor {LVT RVT SLVT} {
    foreach file [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
        OA_${flavor}_${tag}_nldm_211120.lib.gz SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz SEQ_${flavor}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
}

# Read the SRAMs' typical views at both corners
# The second read of a view only repeats its library name (STA-1140) and serves the fast corner.
suppress_message STA 1140
foreach corner $corners {
  foreach sram $srams {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}
