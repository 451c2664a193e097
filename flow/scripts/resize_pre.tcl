# Before placement repair
#
# A fanout limit for the flow's repair. In run release_1_0 the placement repair left nets of 59
# to 99 sinks behind buffers of the fill lane pointer copies and two select nets, since their
# estimated slew was under the limit; routed on M2 and M3 their far sinks saw up to 0.380 ns at
# SS against 0.32 ns. At most 40 sinks a net leaves a third below the smallest of those nets.
# The same limit stands in the flow's constraints after the clock tree (flow.sdc). Sign-off's
# constraints set none.
set_max_fanout 40 [current_design]
