set block [ord::get_db_block]

# PLACEMENT
set placed 0
dict for {slot placement} $::gsp::macros {
  lassign $placement master key orientation x y
  set name [::gsp::macro_instance $block $master $key]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus LOCKED
  puts "Macro $slot: $name at $x $y $orientation"
  incr placed
}

# COUNT
set macros 0
dict for {master names} $::gsp::macro_names {
  incr macros [llength $names]
}
if {$macros != $placed} {
  utl::error FLW 902 "Placed $placed of $macros macros"
}
