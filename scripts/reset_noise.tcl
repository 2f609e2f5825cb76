# CROSSTALK AHEAD OF RESET PINS
# Sign-off does not judge crosstalk. The router's design repair estimates, from the extracted
# routes, which nets ahead of set or reset pins switching neighbours could flip. It runs here on the
# final layout of one level and nothing is saved. The make rule reads its log.
source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
load_stage final
read_constraints_on_tree
read_spef $build_dir/final.spef
puts "reset noise: design repair on the final layout of $::env(LEVEL), not saved"
repair_design
puts "reset noise: repair ended"
