# laypnr ends the step on the checks named in FLOW_CHECKS. Three notes are
# expected behind placement and let pass:
# - a command that names no scene takes its mode's first (STA-1556), since
#   two corners are timed in each of two modes;
# - a port delay read again behind the tree replaces the first reading's for
#   its other clock until the constraints' -add_delay line adds that clock
#   back (STA-9738);
# - the router holds no step for the LEF's density, current density and
#   preferred via enclosure (DRT-9890); density is left to the kit's deck,
#   current density is read off the sign-off's drop analysis, and the
#   preferred enclosure is no rule.
# A target may let more pass in FLOW_ALLOW, with its reason in the make include.
set allowed {STA-1556 STA-9738 DRT-9890}
if {[info exists ::env(FLOW_ALLOW)]} {
  lappend allowed {*}$::env(FLOW_ALLOW)
}
check_run -allow $allowed $::env(FLOW_CHECKS)
source $::env(FLOW_SCRIPT)
