set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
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
