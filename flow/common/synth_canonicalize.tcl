# slang gives every instance a module of its own, named NAME$PATH
proc modules_of {name} {
  set found {}
  foreach module [split [tee -q -s result.string select -list-mod =*] "\n"] {
    if {$module eq $name || [string match "$name\$*" $module]} {
      lappend found $module
    }
  }
  return $found
}

# clock gates
# The behavioural latch of vu_clock_gate is replaced by the kit's ICG cell.
# The RTL keeps its model for simulation.
set gates [modules_of vu_clock_gate]
if {[llength $gates]} {
  foreach module $gates {
    delete =$module
  }
  read_verilog $::env(CLOCK_GATE_VIEW)
  chtype -set vu_clock_gate t:vu_clock_gate\$*
  hierarchy -check -top $::env(DESIGN_NAME)
  puts "Replaced [llength $gates] clock gates by ICG cells"
}

# synchronisers
# Their flops keep their own module and are never merged or retimed.
foreach name {vu_sync vu_reset_sync} {
  foreach module [modules_of $name] {
    setattr -mod -set keep_hierarchy 1 =$module
    setattr -set keep 1 =$module/c:*
  }
}
