source $::env(FLOW_VARS)

# Every standard cell with a Liberty function becomes a module. Cells without
# one (the clock gates) are skipped here and modelled in icg_models.v, and a cell
# missing from both stops the simulator's elaboration.
foreach library $::env(SLOW_LIB_FILES) {
  if {$library in $::env(ADDITIONAL_LIBS)} {
    continue
  }
  yosys read_liberty -ignore_miss_func $library
}
yosys opt_clean
yosys write_verilog -noattr $::env(CELL_MODELS)
