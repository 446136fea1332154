# every partition drawing ten times the power of its own sign-off run
dict for {partition power} $partition_mw {
  dict set partition_mw $partition [expr {$power * 10}]
}
