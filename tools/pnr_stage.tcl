# laypnr ends a --no-guess run with its own checks; each stage names those that apply to it.
check_run $::env(PNR_CHECKS)
source $::env(PNR_SCRIPT)
