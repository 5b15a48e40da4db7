# Shared stage at the top's thread count

# The shared stage setup asks for more threads than the top may use, so every
# request is held to the settings' count.
rename set_thread_count set_thread_count_unheld
proc set_thread_count {count} {
  set_thread_count_unheld [expr {min($count, $::threads)}]
}
source $::env(SHARED_STAGE)
