# The timer's delay model, for the project's own timing checks (TIMER_HOOKS)
#
# timer_delay_model own      leaves the place-and-route tool's timer as it comes: by default it times
#                            inputs of a gate that carry one signal as switching together
# timer_delay_model signoff  times as the sign-off command's timer does, which has no such model:
#                            each input one by one (set_joint_inputs 0)
proc timer_delay_model {model} {
  switch -- $model {
    own {}
    signoff { set_joint_inputs 0 }
    default { error "timer_delay_model: no model $model (own or signoff)" }
  }
}
