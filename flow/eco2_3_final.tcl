# ECO 2, final database from the spliced DEF

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# A fresh session reads the spliced wiring with the base's physical views
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_def $::env(ECO2_INPUT)

set output $::env(ECO2_OUTPUT)
set fill_cells {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L
  DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
write_db $output.odb
write_def $output.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $output.v
