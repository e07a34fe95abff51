# Metal-only patch of release 1.3: CTRL[4] status_no_stop and the STATUS-only flag
# beside the stop flag's two stages, on spare groups g37, g76 and g28. Each entry
# moves one pin of a placed cell to a net, which is created when it does not exist.
# Pins not named keep their nets. A used flop keeps CLK, SCD, SCE and Q, and the muxes
# of g76 and g28 keep A1 on their group's tie-low.

# CTRL[4], loaded with stop_on_fail by the CTRL write decode (_12106_). The group's mux
# output lies under another net's Metal2, so the mux is built of an o21ai:
# (load | !q) & !(load & value) inverted is load ? value : q.
spare_g37_inv0   A        scan_chain3_50
spare_g37_inv0   Y        status_no_stop_n
spare_g37_nand0  A        _12106_
spare_g37_nand0  B        net9974
spare_g37_nand0  Y        status_no_stop_load_n
spare_g37_oai    A1       _12106_
spare_g37_oai    A2       status_no_stop_n
spare_g37_oai    B1       status_no_stop_load_n
spare_g37_oai    Y        status_no_stop_d
spare_g37_flop0  D        status_no_stop_d
spare_g37_flop0  RESET_B  core_reset_2_8

# STATUS header record, kind 7
spare_g76_nand0  A        u_window.record_kind[0]
spare_g76_nand0  B        u_window.record_kind[1]
spare_g76_nand0  Y        status_kind_low_n
spare_g76_nand1  A        u_window.record_kind[2]
spare_g76_nand1  B        u_window.record_valid
spare_g76_nand1  Y        status_kind_valid_n
spare_g76_nor0   A        status_kind_low_n
spare_g76_nor0   B        status_kind_valid_n
spare_g76_nor0   Y        status_header

# no PROTOCOL, TIMEOUT or FIFO_OVERFLOW record in the same cycle
spare_g76_nor1   A        u_ingress.protocol_valid
spare_g76_nor1   B        u_window.timeout_event
spare_g76_nor1   Y        status_no_protocol
spare_g28_nor0   A        u_fifo.rd_overflow
spare_g28_nor0   B        u_window.record_kind[3]
spare_g28_nor0   Y        status_no_overflow
spare_g28_nand0  A        status_no_protocol
spare_g28_nand0  B        status_no_overflow
spare_g28_nand0  Y        status_other_event

# first stage, beside other_fail
spare_g76_mux    S        status_other_event
spare_g76_mux    A0       status_header
spare_g76_mux    X        status_other_d
spare_g76_flop0  D        status_other_d
spare_g76_flop0  RESET_B  core_reset_2_13

# second stage, beside transport_fail
spare_g28_mux    S        u_compare.beat_fail
spare_g28_mux    A0       scan_chain4_58
spare_g28_mux    X        status_transport_d
spare_g28_flop0  D        status_transport_d
spare_g28_flop0  RESET_B  core_reset_2_13

# stop_on_fail at the seq_fail gate, cleared for a STATUS-only record
spare_g28_inv1   A        u_config.stop_on_fail
spare_g28_inv1   Y        stop_on_fail_n
spare_g28_aoi    A1       scan_chain4_56
spare_g28_aoi    A2       scan_chain3_50
spare_g28_aoi    B1       stop_on_fail_n
spare_g28_aoi    Y        stop_effective
_30983_          A2       stop_effective
