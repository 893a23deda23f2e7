Reset race of revision C (top-ap, top-aq)
=========================================

The unit bench runs in zero delay, where the load's gating, ``status_ack``
and the counts all see the fall of ``rst_n`` at once. In the layout the
reset tree reaches them at different times. ``make reset-race`` times this
race on the top's netlist and parasitics of its last whole sign-off run,
with the tiles as their timing views, at the slow and fast corners
(``scripts/reset_race.tcl``). The fall of ``rst_n`` is put on a ``clk``
edge and timed through the registers' asynchronous clears. The clocks,
uncertainty, derates, input drive and mode come from the constraints, and
the part that two compared paths share, on the reset tree or the clock
tree, is credited back.

The check finds the gating itself. It holds the reset synchronizer's
registers at their reset value and takes the cells where the timer's
constants then block an arc from ``status_ack`` towards the snapshot
inputs. In top-ap that is ``_16395_`` (``sg13g2_nand3b_1``), whose B input
is the reset tree net that also clears ``status_ack``. In release 1.5's
ECO'd top it is ``_15969_``, fed by the spare AND gate.

A copy stays coherent when the four conditions below hold. The clear has
priority in the register, so no edge raises ``status_ack`` once the clear
has reached its Q. Liberty gives no window for a clear that asserts near a
clock edge, so we compare the register's clock-to-Q rise with the clear's
arrival at Q.

.. list-table::
   :header-rows: 1

   * - Condition
     - Held when
   * - Words held in reset
     - with the reset synchronizer at its reset value, each of the 113
       snapshot inputs follows its own register alone, not inverted
   * - No reopening
     - the gating input reaches its reset value before the fall of
       ``status_ack`` reaches the same cell, kept apart by half of each
       slew
   * - Acknowledge first
     - no edge that can still raise ``status_ack`` sees a snapshot input
       change inside that register's hold window, hold uncertainty included
   * - Settled by the next edge
     - the shut-off reaches every snapshot input, with its setup time and
       the setup uncertainty, before the second ``clk`` edge that
       ``status_ack`` sees after the fall of ``rst_n``

The shut-off need not reach a snapshot input before the cleared counts do,
and in both layouts it does not (in top-ap at the slow corner the first
count arrives at 1.722 ns and the last shut-off at 4.918 ns). An edge in
between cannot raise the acknowledge, and the words that it takes are
loaded again at the first edge after the release, before any copy. While
the acknowledge is high the load is already shut, and the gating keeps it
shut. Edges before the fall of ``rst_n`` shut the load through
``status_ack`` itself, which flat timing holds.

Release 1.5 held the race by one measurement on a trial route, 0.14 ns
(slow) and 0.07 ns (fast), and no check. ``make reset-race`` now runs in
the project's checks after every whole sign-off run of the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - No reopening
     - Acknowledge first
     - Settled
   * - release 1.5 (``palmira_rast_eco``)
     - slow
     - +0.576 ns
     - +0.041 ns
     - +0.351 ns
   * - release 1.5 (``palmira_rast_eco``)
     - fast
     - +0.210 ns
     - -0.010 ns
     - +4.231 ns
   * - top-ap
     - slow
     - +0.151 ns
     - +0.129 ns
     - +1.641 ns
   * - top-ap
     - fast
     - +0.058 ns
     - -0.017 ns
     - +4.752 ns
   * - top-aq
     - slow
     - +0.133 ns
     - +0.587 ns
     - +1.207 ns
   * - top-aq
     - fast
     - +0.035 ns
     - +0.184 ns
     - +4.636 ns

On top-ap the check failed at the fast corner, by less than the 0.05 ns of
hold uncertainty that it counts. ``record_count[23]`` was cleared from
``reset_tree_1_14`` and changed ``status_record_count[23]`` 0.737 ns after
the fall of ``rst_n``, while the clear reached the Q of ``status_ack`` from
``reset_tree_1_30`` at up to 0.965 ns. Both leaves lay at the same depth of
the reset tree, so their order was left to placement. Release 1.5's ECO'd
top fails in the same way (make reset-race RACE_TOP_RUN=build/signoff/
palmira_rast_eco), with the current tile views.

The placement stage now hangs the reset's logic inputs, among them the
load's gating input, and the clear of ``status_ack``
(``reset_early_pins``) on the strong buffer beside the reset source,
ahead of every cluster of the tree. The clear of ``status_ack`` then comes
before the counts' clears by the depth of the tree, and the gating input
before the fall of ``status_ack``. In top-aq the gating input is ``_16408_/C`` (``sg13g2_nand3b_1``), on the
strong buffer's net with the clear of ``status_ack``. At the fast corner
it settles at 0.620 ns and the fall of ``status_ack`` reaches the gate's
other input at 0.678 ns, +0.035 ns apart with half of each slew. The Q of
``status_ack`` is cleared at 0.782 ns, while
the first cleared count reaches a snapshot input at 0.893 ns: the
acknowledge comes first by +0.184 ns with the hold uncertainty counted,
where top-ap missed by 0.017 ns. The margin of the gating input against
the fall of ``status_ack`` is the smallest figure of the check, because
both share the strong buffer's net and differ only by the clear-to-Q
delay of the register.

``make reset-race-bad`` ties the first gating input of the report to its
open value and passes only when the check then fails because the snapshot
inputs still follow the counts in reset. Reports and logs are kept in
``build/reset_race``. The check does not cover the copy made with the old
acknowledge inside the 80 ns minimum reset, which the specification
argues, and the clear's window at the register was not characterized: the
check compares the register's clock-to-Q rise with the clear's arrival at Q.
