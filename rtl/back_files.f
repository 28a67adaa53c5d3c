rtl/salal_cost_row.v
rtl/salal_matcher.v
rtl/salal_step_log.v
rtl/salal_marker_fifo.v
rtl/salal_rqueue_ctrl.v
rtl/salal_weight_fetch.v
rtl/salal_sequencer.v
rtl/salal_commit.v
rtl/salal_back.v
