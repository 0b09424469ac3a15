Register file clocks on the lane trees
======================================

Each test lane clocks its two register files from the lane's root gate. The
tree builder gives macros a tree of their own, so ``flow/cts.tcl`` takes the
``rclk`` and ``wclk`` pins off the lane clock before the tree is built and
hangs them on the lane's register tree afterwards. These runs decided where
they hang. Every figure is at SS with estimated wires, straight after the
tree and its repair, and rests on the register files' typical-only view.

First hookup
------------

The first run fed all four clock pins of a lane from one ``BUFx4`` on the
lane's top tree net. The four pins load 25 fF each, and the buffer could not
drive them::

     4  106.2  350.5  160.4  276.7 ^ macro_clock_buffer_0/Y (BUFx4_ASAP7_75t_L)
               270.7   35.1  311.7 ^ g_lane[0].u_lane.u_record_ram.u_macro/rclk

The macros were clocked about 100 ps after the lane's registers (207 ps) instead
of before them, and hold repair padded every address and data input of the
macros. The run was made on the placement from before both corners were
loaded, so its totals are not compared with the rest.

Branch beside the gate
----------------------

Each macro now gets a ``BUFx12f`` beside its clock pins. Feeding those buffers
straight from the gate's output put 17 fF of wire on the ``ICGx2`` and
slowed the whole lane (gate delay 78 ps, slew 137 ps), so the macros ended up
level with the registers. A buffer beside the gate (``macro_clock_branch_N``)
takes that wire off the gate, and the branch then has two stages where the
register tree has three or four.

In these runs lane 2 gained little. Its gate drove a long wire to the top
buffer of its tree, which the tree builder had placed near the lane's
registers, so the gate's own output was slow for the registers and the branch
alike. We also
tried the root gates at ``ICGx4``: the tree builder then chose another tree,
and every advance shrank.

=================================  ============  =============  ==============
hookup                             advance (ps)  hold buffers   at macro pins
=================================  ============  =============  ==============
one ``BUFx4`` a lane               -100 to -125  3,166          most
``BUFx12f`` fed from the gate      -6 to +17     2,397          176
branch beside the gate (kept)      4 to 45       2,272          88
branch, root gates at ``ICGx4``    4 to 23       2,525          255
=================================  ============  =============  ==============

The advance is the lane's mean register arrival less the macro's ``rclk``
arrival. ``build/layout/cts/macro_clocks.txt`` gives it for each macro. In the
first whole layout it was 30 to 47 ps for lanes 0, 1 and 3 and 9 to 12 ps for
lane 2. In the last one, after the RTL gained storage gates in the crossing
FIFOs, it is 28 to 50 ps on every lane.

Not checked
-----------

- The advances come from the flow's timer. Sign-off does not report them.
- The read path into S3 is the worst setup path at sign-off (+26.5 ps at SS
  in the last run), so the advance counts there. How much a larger advance would
  gain has not been tried.
