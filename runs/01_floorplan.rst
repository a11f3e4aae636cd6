01: Floorplan, pad ring, SRAMs and grid on the first RTL
=========================================================

The first RTL held the pads, the top, the SRAM wrappers, the host bus unit and the buffer memory
(eight banks), with the rest of ``uhc_core`` tied off. The floorplan, pad ring, SRAM placement
and power grid ran through ``make grid``.

.. image:: 01_floorplan_grid.png

Outline
-------

The die is 2,580 um square and the core 1,870 um (355 um of seal ring, bond pad, pad and
core ring gap on each side). ``initialize_floorplan`` snaps the core to the site and row grid,
so the rows end at (355.20, 355.32) and (2224.80, 2222.64): 494 rows of 3,895 sites.

::

   [INFO IFP-0101] Core BBox: ( 355.200 355.320 ) ( 2224.800 2222.640 ) um
   [INFO IFP-0001] Added 494 rows of 3895 site CoreSite.

Findings and fixes
------------------

* The kit's bond-pad command takes instance names, not cell names, so the bond pads are placed
  on ``u_pad_*``. The supply pads get bond pads too, which carry the supply terminals.
* The pad ring's supply nets were first made by abutment before the global connections existed,
  which left nets named after the corner cells. The global connections now come before the
  pads, and each ring net is VDD, VSS, IOVDD or IOVSS.
* A pad that synthesis saw unread (ulpi_clk, before the link existed) was removed. Synthesis
  now keeps every ``u_pad_*`` instance.
* The power grid's SRAM grid refused a halo over rows (PDN-0008). The halos are now cut out of
  the rows (``cut_rows``, 20 um at the short edges and 10 um at the long ones), so no placement
  blockage is needed.
* The pad order follows the plan's table, spread evenly along each side, so every supply pad
  has fillers on both sides.

The ring is two 10 um lines 5 um apart on TopMetal1 and TopMetal2, 4.5 um outside the core, and
the straps are 4 um wide, so no TopMetal2 pair that includes a line wider than 5 um is closer than
5 um. ``check_power_grid`` finds every shape of VDD and VSS connected.
