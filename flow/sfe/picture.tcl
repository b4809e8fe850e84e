set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "runs/sfe_placed.png"}]
read_db build/sfe/flow/results/asap7/sfe/base/$stage.odb

# the spine at full width, where every standard cell of the top stands
set block [ord::get_db_block]
set die [$block getDieArea]
set height [[[$block findInst partition0] getBBox] getDY]
set low [ord::dbu_to_microns [expr {[$die yMin] + $height - 20000}]]
set high [ord::dbu_to_microns [expr {[$die yMax] - $height + 20000}]]

save_image -resolution 0.25 -area [list 0 $low [ord::dbu_to_microns [$die xMax]] $high] \
  -display_option {Layers/* false} \
  -display_option {Instances/* true} \
  $picture
