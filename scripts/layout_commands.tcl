proc all_commands {namespace} {
  set found [info commands ${namespace}::*]
  foreach child [namespace children $namespace] {
    lappend found {*}[all_commands $child]
  }
  return $found
}

foreach name [lsort [all_commands ""]] {
  puts "command [string trimleft $name :]"
}
foreach name [lsort [info commands]] {
  puts "help $name"
  catch {help $name}
}
