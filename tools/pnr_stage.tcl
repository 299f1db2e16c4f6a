# laypnr ends a --no-guess run with its own checks; each stage names those that apply to it.
check_run -allow $::env(PNR_ALLOW) $::env(PNR_CHECKS)
source $::env(PNR_SCRIPT)
