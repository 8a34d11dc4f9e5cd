# laypnr ends the step on the checks named in FLOW_CHECKS, then the step's own script runs
if {$::env(FLOW_CHECKS) ne ""} {
  check_run $::env(FLOW_CHECKS)
}
source $::env(FLOW_SCRIPT)
