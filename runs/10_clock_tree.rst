Repair after global routing and a clock tree for the routed die
================================================================

Run full3 is the flow of full2 with design, setup and hold repair on the global routes, the
builder's buffers at most 200 um apart, macro taps sought within 500 um first, and the
increment gates of the channel registers' own loops fenced into the channels. It was routed
and judged with ``make skew`` and OpenSTA on the skew script's extracted wires; no
``signoff run`` was made on it. The tree runs tree-1 to tree-3 took its scan database
through the tree stage and global routing only.

The post-route antenna stage of full3 stopped in every round (DPL-0036 on one diode, 5 diodes
placed for 52 nets) until the stage lifted the channel fences; then 52 nets fell to 3 and to
0 in two rounds.

===============================  ============  ============
Figure, slow corner              full3 global  full3 routed
===============================  ============  ============
Setup WNS after repair           -0.479 ns     -2.304 ns
Hold WNS after repair            +0.058 ns     -0.183 ns
Latest core flop (late arrival)  not measured  3.777 ns
Skew without offset              not measured  1.581 ns
Record buffer macro offset       not measured  -0.158 ns
Hold buffers                     not measured  2.12%
===============================  ============  ============

The routed setup miss is the record buffer's read address counter: the increment gates had
joined the channel, the carry chain had not, and each of its eight stages ran 130 to 200 fF
between the channel and the logic across the macro. The repair at global routing had seen
-0.479 ns; the 0.33 ns it lost between its own end (-0.145 ns) and that figure came from
repair buffers that sat in a channel beside their driver and were evicted to the stack's
edge. The address counters now stay out of the channels (run full4 kept only the read
registers there, and run full5 brought back the others that feed no loop of their own), and a
buffer fed from a channel stays in it.

The tree: the core flops' arrivals at global routing in three trials on the scan database of
full3 (slow corner, wires estimated from the global routes).

=======  ==========================================================  ===============
Run      Tree                                                        Arrivals
=======  ==========================================================  ===============
tree-1   stock builder, macros hung early                            2.154 to 3.447
tree-2   clock pins buffered, a root at each channel's mouth         2.110 to 2.947
tree-3   tree-2, nets over fanout 8 split, padding trimmed to 2.25   2.037 to 2.688
tree-3   after two balance rounds on the global routes               2.231 to 2.688
full4    tree-3 on a placement with only read registers in channels  2.198 to 3.557
tree-4a  full4's placement, gated roots beside their gates, added    1.968 to 3.023
         clock buffers at their most central load
tree-4   tree-4a and a root for the strip below the stack            2.113 to 2.684
tree-4   after one balance round on the global routes                2.229 to 2.684
=======  ==========================================================  ===============

In tree-1 the core_clk port charged 187 fF of wire to the root (0.43 ns), and the branch into
the record buffer's channel ran east under the macro, back to the mouth and east again through
13 buffers. In tree-2 the builder padded every sink of its top tree with 8 to 14 delay buffers
to the latency that it expected of the correlator's stage 11 tree, which came out the
earliest; the free registers carried 12 (1.2 ns). The root of the stage 5 tree drove 32 leaf
buffers (690 fF, 0.4 ns). Trimming removed 23 of 76 delay buffers; a floor of 2.0 ns removed
36 but raised the latest flop from 2.727 to 2.771 ns on the placement's estimate, since each
removed buffer hands its loads to the one before it. On the placement's estimate the
builder's option -delay_buffer_derate 0 changed no arrival of tree-1 (2.216 to 2.755 ns either
way); on tree-2, which gave 2.442 to 2.927 ns, -balance_levels changed no arrival,
-branching_point_buffers_distance 30 or 60 moved them to 2.947 to 3.436 ns, and
-no_insertion_delay to 1.416 to 3.393 ns. None of these options is used.

In tree-3 the macro branches resized on the global routes ended 0.540 to 0.747 ns early; the
two discriminator macros stayed over 0.65 ns, so branches still too early are now padded.
Repair then stopped with EST-0104 in the same session, so the signal repair runs in a second
session.

Run full4 (b85dd45) placed the channels with their read registers only and was stopped at the
tree pass of routing. Its latest flops hung on a clock gate that drove the wire to its gated
tree's root at the centre of the sinks (129 fF, 0.70 ns), or on a balance buffer that
legalization had moved from the bare centre of its flops, on a macro, to the stack's west
edge (240 fF). With these fixed (tree-4a) the latest flops, 0.7 ns after the median, were the
strip of rows below the stack, which the builder reached round the stack. Run tree-4 (d5ed58f)
gives the strip a root of its own; it is the tree of the sign-off run.

