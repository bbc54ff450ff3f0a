# platform views for the own checks, one corner a session
source flow/lib/platform.tcl

# corner of a session: SS, TT or FF, by the names that signoff uses
proc corner_libs {corner} {
  global library_dir vt_tags vt_names macro_libs
  set libs {}
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    foreach name [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                    OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120 SEQ_${vt}_${corner}_nldm_220123] {
      set file $library_dir/asap7sc7p5t_$name.lib
      if {[file exists $file.gz]} { set file $file.gz }
      lappend libs $file
    }
  }
  return [concat $libs $macro_libs]
}

proc read_views {corner} {
  global tech_lef cell_lefs macro_lefs platform_dir
  if {[info commands suppress_message] ne ""} {
    source $platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    suppress_message STA 1212
  }
  if {[info commands read_lef] ne ""} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# standard cells only: no macros, taps, fillers or decaps
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $name]} { return tap }
  if {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} { return fill }
  return cell
}
