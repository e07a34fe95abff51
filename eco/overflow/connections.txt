# Metal-only patch of release 1.4: a third stage on the capture FIFO's overflow toggle,
# on spare group g18, the nearest with a flop on an ungated core-clock leaf. Each entry
# moves one pin of a placed cell to a net. The used flop keeps CLK, SCD, SCE and Q, so
# its Q net stays on scan chain 10 and takes the loads of the second stage.

# third stage, reset with the first two
spare_g18_flop0                 D        u_fifo.u_overflow_sync.stage[1]
spare_g18_flop0                 RESET_B  net6087

# overflow_seen and the pulse's XOR move from the second stage to the third
u_fifo.overflow_seen$_DFF_PP0_  D        scan_chain10_120
_30781_                         A        scan_chain10_120
