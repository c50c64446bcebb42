# The flow setup asks for six threads. A self-test runs beside layout runs and keeps to two.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count 2
}
source $::env(CHECK_SCRIPT)
