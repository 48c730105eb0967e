source flow/common/session.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_corner SS
read_verilog $::env(NETLIST)
link_design $level

read_sdc $sdc_file
set_wire_values
check_setup -verbose > $stage_dir/check_setup.rpt

save_stage
