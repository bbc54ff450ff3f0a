set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]

# threshold flavours, main one first
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# corner name, liberty corner, role
set corners {slow SS fast FF}

set site asap7sc7p5t
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set macro_masters {fakeram7_64x256 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $library_dir/$master.lib
}

# synthesis and repair keep away from these; scan flops and clock gates are placed by script
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_R

# liberty files of one corner (SS, TT or FF) for every flavour; gzipped ones are unpacked once into the
# block's build folder, since abc reads no gzip
proc cell_libs {corner} {
  global library_dir vt_tags vt_names build_root
  set libs {}
  set cache $build_root/$::env(BLOCK)/lib
  file mkdir $cache
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    foreach pattern [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                       OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120 \
                       SEQ_${vt}_${corner}_nldm_220123] {
      set source $library_dir/asap7sc7p5t_$pattern.lib
      set target $cache/asap7sc7p5t_$pattern.lib
      if {[file exists $source.gz]} {
        if {![file exists $target]} {
          exec gzip -dc $source.gz > $target.tmp
          file rename -force $target.tmp $target
        }
        lappend libs $target
      } else {
        lappend libs $source
      }
    }
  }
  return $libs
}

proc flop_lib {corner} {
  global library_dir
  return $library_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
}
