# Every plain flop becomes its scan twin, which keeps D, CLK and QN. The reset
# synchronizers' flops have an asynchronous set and no twin, so they stay.
set db [ord::get_db]
set block [ord::get_db_block]
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} { lappend plain $inst }
}

set swapped 0
foreach inst $plain {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![$master isBlock]} { incr left }
}
puts "scan swap: $swapped flops swapped, $left sequential cells left without scan"
