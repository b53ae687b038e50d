# Design setup

set level $::env(LEVEL)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/$level"}]
source flow/platform.tcl
source flow/$level/config.tcl

# Read the settings of the named stages, so that each stage depends on its own
proc load_settings {args} {
  foreach stage $args {
    uplevel #0 [list source flow/$::level/settings/$stage.tcl]
  }
}
file mkdir $out/reports
set sdc_file constraints/$level.flow.sdc

# Read the technology, cells and macros
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
foreach block $hardened {
  read_lef build/$block/$block.lef
}

# Read the Liberty of one corner, macros and hardened blocks included
proc read_corner {corner} {
  global lib_dir macros hardened
  foreach lib [cell_libs $corner] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
  foreach block $hardened {
    read_liberty build/$block/${block}_$corner.lib
  }
}

# Read the Liberty of several corners into one session, one scene a corner
proc read_corners {corners} {
  global lib_dir macros hardened
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $hardened {
      read_liberty -corner $corner build/$block/${block}_$corner.lib
    }
  }
}

# Set wire parasitics, with M5 for the clock as it is far less resistive than the default
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Sum the area of placed-to-be instances of one master class (CORE or BLOCK), in um2
proc instance_area {class} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $class* [$master getType]]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Round a length up to a multiple of a step
proc snap {length step} {
  return [format %.3f [expr {ceil($length / $step - 1e-9) * $step}]]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Block standard cells from a ring around a macro, within the core
proc add_halo_blockage {inst halo} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu $halo]
  return [odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]]
}
