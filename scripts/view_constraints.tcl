# TIMING VIEW CONSTRAINTS
# Timing models are written from the mode's SDC without its driving cell and output loads. write_timing_model
# counts a driving cell into every arc, and it adds each load of its output tables to the load already on
# the port. A set_load 0 after the SDC left the model unchanged, every clock-to-output 35 ps slow at SS,
# because the port budgets time the design while the SDC is read. So set_load is held off until then.
proc read_view_constraints {mode} {
  set ::timing_views 1
  rename set_load sdc_set_load
  proc set_load {args} {}
  try {
    read_mode $mode 1
  } finally {
    rename set_load {}
    rename sdc_set_load set_load
  }
}
