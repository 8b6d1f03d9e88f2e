# Stage hooks that hold laypnr's own commands; the flow calls them through run_hook

proc hook_after_load {} {
  set_effort $::env(PNR_EFFORT)
}
