# Inner stages for the equivalence checker, from the flow's own script
rename synthesize synthesize_for_flow
proc synthesize {args} {
  synthesize_for_flow {*}$args -stages $::env(STAGES_DIR)
}
source $::env(SYNTH_SCRIPT)
