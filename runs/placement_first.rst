=======================
First placements
=======================

The first placement took the first full netlist (112,804 cells at ENGINES = 2) through the
floorplan, scan insertion, the power grid, chain stitching and timing-driven placement, at
the slow corner with the functional constraints, 5% OCV, 36 ps uncertainty and ideal clocks.

It missed by far. WNS was -635 ps, and -305 ps after setup repair before the clock tree. The
worst paths ran from ``u_scheduler.state`` into the update network's entry registers
(``u_update_network.g_macro[*].entry_low`` and ``entry_high``), about 55 levels of logic:
every engine result was decoded to 256 codewords and merged by XOR into an array that held
every word of the cross dimension. 13.7% of the die was congested.

Layout settings moved little. Continuing the final placement from the stitching placement,
instead of starting over, gained 60 ps and cut scan wire from 61 to 46 mm; a placement
density of 0.70 (0.5 and 0.6 were tried) gave -267 ps. The cause was in the RTL, so the
update network was rebuilt around queues of 32 entries holding word, half and codeword
index, with forwarding of words in flight, and its input lanes registered.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Congested die area
   * - first netlist, after setup repair
     - 112,804
     - -0.305
     - not recorded
     - 13.7%
   * - rebuilt update network (working tree before commit ded90d9)
     - 66,316 placed
     - +0.159
     - 0
     - 1.3% above 100%

The second placement's worst paths were
``u_update_network.g_macro[0].modify_half`` to ``write_flags[1]`` (+159 ps),
``u_scheduler.stall_row_list[12]`` to ``stall_flip_room`` (+169 ps) and
``g_engine[0].u_engine.result_position[8]`` to ``u_scheduler.demotion_pending`` (+175 ps).
Hold at the fast corner with ideal clocks was -6 ps on ``in_data`` into the front end's input
register, left to the clock tree and hold repair. The scan groups were 1,805, 2,695, 2,388 and
1,856 flops, which the later group split fixed.

The netlist of the second run was synthesized from a working tree in the middle of the
rework, so its figures are not tied to a commit.
