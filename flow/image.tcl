# the layout views that the database was made with
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $lef_dir/$sram.lef
}
read_def $::env(IMAGE_DEF)
set image [file rootname $::env(IMAGE_DEF)]

save_image -resolution 1.0 $image.png

# cells alone, then the placement density
set cells_only {-display_option {{Nets/*} false} -display_option {{Misc/Instances/*} false}}
save_image -resolution 1.0 {*}$cells_only -display_option {{Layers/*} false} \
  -display_option {{Instances/*} true} ${image}_cells.png
save_image -resolution 1.0 {*}$cells_only -display_option {{Layers/*} false} \
  -display_option {{Heat Maps/Placement Density} true} ${image}_density.png
