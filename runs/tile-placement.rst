Tile placement: repair order and port buffers
=============================================

The tile is placed at 58.8 % utilization after the scan swap and reaches
61.6 % after the repairs. Its setup target at placement is a worst slack no
worse than -0.36 ns (5 % of 7.142 ns).

Repair order (tile-a to tile-c)
-------------------------------

In tile-a the detailed placement stage ran ``repair_design``, one setup
repair and the legalizer, and met setup by 0.592 ns. The stage then got a
second ``repair_design`` after the setup repair (tile-b), because on the
top the legalizer had left slews over the limit. On the tile that pass
broke the reset tree instead::

    Startpoint: u_reset.released$_DFF_PN0_
    Endpoint: stage_valid[1]$_DFF_PP0_
              (recovery check against rising-edge clock clk)
       ...  30 load_slew buffers in a row ...
              -0.84   slack (VIOLATED)

The setup repair takes out buffers (1,000 in tile-b), and the second
``repair_design`` then mends the slews of the tile-wide reset net by a
chain of buffers that pays no attention to timing. The fix runs one more
setup repair after that pass, so the stage is now: port buffers,
``repair_design``, legalization, setup repair, legalization,
``repair_design``, setup repair, legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Detailed placement sequence
     - WNS (ns)
     - Cells
   * - tile-a
     - design, setup
     - +0.592
     - 38,188
   * - tile-b
     - design, setup, design
     - -0.844
     - 38,489
   * - tile-c
     - design, setup, design, setup
     - +0.626
     - 38,637

Port buffers (tile-d)
---------------------

At the top, the tile's dose outputs drive up to 700 um of wire into the
merge channel. In the first timing view the outputs came straight from
stage-14 flops, and their transition reached 1.14 ns at 180 fF. In top-f,
161 of the 398 pins over the 1.0 ns slew limit lay on nets fed from the
tiles. Every tile port now gets an ``sg13g2_buf_4`` beside its pin
(``buffer_ports``), so that the tile's outputs no longer depend on the top's
load. This cost 0.25 ns of tile slack (+0.374 ns in tile-d), and the tile
still shows no slew or capacitance violation. At the top the count fell
only to 380 (top-g), because most of those pins lay further down the nets,
on scan returns and on buffers that the legalizer had moved far
(``top-placement-guides.rst``).

Left open
---------

- The timing views come from the placed tile with ideal clocks. They have
  to be written again once the tile has its clock tree and routing.
- The tile routes signals on Metal2 to Metal4 only, so Metal3 is its only
  horizontal layer. The placer's routing estimate put the top 1 % of the
  tile at 1.16 of the target in the horizontal direction (tile-a). Global
  routing has not been tried yet.
