# Tests of eco/tests.patch that must fail on the release 1.0 RTL (tools/eco_tests_1v0.sh)
link ack_timeout_floor
link ack_timeout_floor_edge
link ack_timeout_lowered_in_wait
link ack_timeout_raised_in_wait
link break_answered_in_close_wait
link break_answered_in_connection
link break_answered_in_done_wait
link break_answered_while_closed
link break_answered_while_opening
link break_answered_while_sending
link break_reply_after_window
link break_reply_at_once
link break_reply_late
link break_reply_never
link break_unanswered_frames_resent
link close_wait_break
link close_wait_expiry
link close_wait_restarted_by_frames
link core_reset_in_break_window
link core_reset_in_close_wait
link fast_lane_level
link frame_across_expiry_answered
link frame_after_close_dropped
link frame_after_done_leaves_after_timed_close
link frame_cut_by_break_ended_bad
link frames_around_expiry
link idle_after_break_not_buffered
link initiator_done_around_expiry
link lane_loss_in_break_window
link lane_loss_in_close_wait
link lane_loss_in_done_wait
link lane_loss_in_drain
link open_in_close_wait_accepted
link open_in_close_wait_rejected
buffer page_read_phase
buffer page_read_sweep
bench close_timeout
bench close_break
bench close_cuts
bench close_resets
