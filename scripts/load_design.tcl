# Layout loading for the checks

proc env_or {name fallback} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}

proc fail_check {check text} {
  puts "FAIL $check: $text"
  exit 1
}

# Read an .odb as it is, or a DEF over the kit's LEF views
proc load_layout {check path} {
  if {$path eq "" || ![file exists $path]} {
    fail_check $check "layout not found: '$path'"
  }
  puts "$check: reading $path"
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    set lef_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]/lef
    set default_lefs [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach flavor {R L SL} {
      lappend default_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
      lappend default_lefs $lef_dir/$macro.lef
    }
    foreach lef [env_or LEF_FILES $default_lefs] {
      read_lef $lef
    }
    read_def $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail_check $check "no block in $path"
  }
  return $block
}
