proc fail {text} {
  puts "CHECK FAIL input $text"
  error $text
}

proc figure {name value} {
  puts [format "FIGURE %s %.2f" $name $value]
}

proc judge {name ok text} {
  puts "CHECK [expr {$ok ? "PASS" : "FAIL"}] $name $text"
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { fail "no file $path" }
  return $path
}
