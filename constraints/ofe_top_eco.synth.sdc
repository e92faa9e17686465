# Changed top, synthesis budget of the job counter

# The change stage places the counter's cells in the gaps of the released layout, where its wires run
# longer than synthesis estimates, and can then only size them. Synthesis alone reads this file and
# builds the increment for 350 ps of the 694 ps clock, so that the routed counter keeps its slack.
# Sign-off and the layout time the counter against the clock itself.
set_max_delay 350 -from [get_cells u_job_timer.count_q*] -to [get_cells u_job_timer.count_q*]
