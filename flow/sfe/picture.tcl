read_db build/sfe/flow/results/asap7/sfe/base/3_place.odb

save_image -resolution 0.4 \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M5 true} \
  -display_option {Instances/* true} \
  runs/sfe_placed.png
