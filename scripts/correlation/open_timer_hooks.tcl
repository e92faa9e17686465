# The delay model for a session in the open timer that the sign-off command runs (OpenSTA), which
# is sign-off's model: only 'signoff' is known
proc timer_delay_model {model} {
  if {$model ne "signoff"} {
    error "timer_delay_model: the open timer has only sign-off's model, not $model"
  }
}
