set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip cell_breakdown_bad]

proc add {name cell} {
  set master [[ord::get_db] findMaster $cell]
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc join_pins {net_name args} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  foreach {inst pin} $args {
    [$inst findITerm $pin] connect $net
  }
}

# cells that the script knows
set gate [add _1_ NAND2x1_ASAP7_75t_R]
set flop [add {value$_DFF_P_} DFFHQNx1_ASAP7_75t_R]
set hold [add hold1 BUFx2_ASAP7_75t_R]
join_pins net1 $gate Y $hold A
join_pins net2 $hold Y $flop D

# a buffer under a name that no flow step gives
add spare0 BUFx2_ASAP7_75t_R

# a hold buffer's name on a gate
add hold2 AND2x2_ASAP7_75t_R

# a clock inverter's copy that drives no clock
set copy [add _3__4 INVx1_ASAP7_75t_R]
join_pins net3 $copy Y $gate A

# a cell from outside the kit
set library [odb::dbLib_create $db outside [$db getTech]]
set master [odb::dbMaster_create $library plain_buffer]
$master setWidth 216
$master setHeight 270
$master setType CORE
$master setFrozen
odb::dbInst_create $block $master buffer0

write_db $::env(CELL_BREAKDOWN_BAD_DATABASE)

# a database of known cells alone, with one hold buffer more than its goal allows
foreach name {spare0 hold2 _3__4 buffer0} {
  odb::dbInst_destroy [$block findInst $name]
}
write_db $::env(CELL_BREAKDOWN_GOAL_DATABASE)
