# Release 2.1 on the release 2.0 database, in spare cells only. Nets named here exist in the release 2.0
# final database; the others are new.

# CONTROL[3] in the spare flop on the leaf of the other CONTROL bits (clk_ctl, no local gate). The write
# enable and reset are those of bits 0 to 2: next = rst ? 0 : (enable ? wdata[3] : bit).
spare_flop control_3 {u_regs.trigger_on_transition$_DFFE_PP_} {D eco_control_3_next QN eco_control_3_n}
spare_gate control_3_hold AO22x1_ASAP7_75t_R {A1 _050095_ A2 _003044_ B1 _050096_ B2 eco_control_3_n Y eco_control_3_hold_n}
spare_gate control_3_reset NOR2x1_ASAP7_75t_R {A _022137_ B eco_control_3_hold_n Y eco_control_3_next}
spare_gate control_3 INVx2_ASAP7_75t_R {A eco_control_3_n Y eco_control_3}

# read data bit 3: the term of the CONTROL address joins the local read data, whose AND5 gives its inverse
rewire_pin _072755_ E eco_readback_3_enable
spare_gate readback_3 AOI21x1_ASAP7_75t_R {A1 eco_control_3 A2 _034220_ B eco_readback_3_other_n Y eco_readback_3_enable}
spare_gate readback_3_other INVx2_ASAP7_75t_R {A _034289_ Y eco_readback_3_other_n}

# The control bit changes only by a register write, so its wire length does not count in placing the
# spares that it joins.
static_nets eco_control_3

# the trigger, ORed into the freeze request's next state behind the core reset. Each spare is taken after
# the one that it feeds, and the two that join the control bit after the drop events, so that every spare
# lands between its load and its drivers.
rewire_pin {u_trace.freeze_request$_SDFF_PP0_} D eco_freeze_next
spare_gate freeze_next AO22x1_ASAP7_75t_R {A1 net3628 A2 eco_drop_trigger B1 _050247_ B2 _050247_ Y eco_freeze_next}
spare_gate drop_trigger NAND2x1_ASAP7_75t_R {A eco_beat_trigger_n B eco_result_trigger_n Y eco_drop_trigger}

# drop events: a beat (down: two terms, given inverted by their rebuffers; up: one net) or a result that
# finds the queue at 2 (res_valid and queue_count, by their inverted outputs)
spare_gate down_beat_drop NAND2x1_ASAP7_75t_R {A net2448 B net2017 Y eco_down_beat_drop}
spare_gate result_drop AO22x1_ASAP7_75t_R {A1 eco_down_result_full A2 _005945_ B1 eco_up_result_drop B2 eco_up_result_drop Y eco_result_drop}
spare_gate down_result_full NOR2x1_ASAP7_75t_R {A _006929_ B _005946_ Y eco_down_result_full}
spare_gate up_result_drop NOR2x1_ASAP7_75t_R {A _022392_ B _006806_ Y eco_up_result_drop}

spare_gate result_trigger NAND2x1_ASAP7_75t_R {A eco_result_drop_far B eco_control_3 Y eco_result_trigger_n}
spare_gate beat_trigger OAI21x1_ASAP7_75t_R {A1 eco_down_beat_drop_far A2 _023533_ B eco_control_3 Y eco_beat_trigger_n}

# The down stream's events cross some 140 um to the trigger, which a single spare gate drives with an edge
# slower than the library's 320 ps, so each gets a spare buffer half way.
spare_gate down_beat_repeater BUFx2_ASAP7_75t_R {A eco_down_beat_drop Y eco_down_beat_drop_far}
spare_gate result_repeater BUFx2_ASAP7_75t_R {A eco_result_drop Y eco_result_drop_far}
