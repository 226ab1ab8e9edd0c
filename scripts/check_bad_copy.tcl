foreach name {CHECK_DB CHECK_COPY CHECK_DAMAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "bad copy: set $name"
    exit 1
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

switch $::env(CHECK_DAMAGE) {
  empty_core {
    $block setCoreArea [odb::new_Rect 0 0 0 0]
  }
  slvt {
    # Every third LVT cell that has an SLVT twin takes it, about a third of all cells
    set seen 0
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] || [incr seen] % 3 != 0} {
        continue
      }
      set master [[ord::get_db] findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    puts "bad copy: $swapped cells moved to SLVT"
  }
  default {
    puts "bad copy: unknown damage $::env(CHECK_DAMAGE), use empty_core or slvt"
    exit 1
  }
}

file mkdir [file dirname $::env(CHECK_COPY)]
write_db $::env(CHECK_COPY)
