.. ============================================================================
.. urial_eq-band-1.rst
.. Band height of the top tried at global route
.. ============================================================================

================================
Run urial_eq-band-1: band height
================================

1 Result
========

The top was built through global route with bands of 260 to 300 um, on the
partition's final views (marked ready at 2026-12-20 10:50 UTC) and the flow
as of commit 7820dec. Only the band height and, for a second and third try,
the placement seed were changed, both on make's command line. Bands of 290
and 300 um route with no overflow on all three seeds, 280 um on two of
three, and 270 and 260 um overflow on every seed tried. The band stays at
300 um, as the specification's Section 9.3 derives, and its die of
5,627,258 um2 stays within the die-area goal of 5,628,000 um2.

The table below compares each band with the 300 um baseline at the end of
global routing, after the repair on global routes, with placement seed 1.
Setup is the slow corner's and hold the fast corner's, on global-route
parasitics. The strip is the height between the partitions and the output
buffers' pin edge, and the utilization is the share of the band's rows that
the cells take.

.. table:: Global route by band height (seed 1)

   =========== ======== ========== ============ ====== ============= ========== ========= ========== =======
   Band        Strip    Die height Die area     Util.  Overflow      Setup      Hold      TopMetal1  Clean
   (set/built) (um)     (um)       (um2)               first / last  (ns)       (ns)      demand     seeds
   =========== ======== ========== ============ ====== ============= ========== ========= ========== =======
   300/301.30  181.44   1,674.54   5,627,258    57.5%  0 / 0         +0.520     +0.031    468        3 of 3
   290/293.74  173.88   1,666.98   5,601,853    59.0%  0 / 0         +0.353     +0.030    412        3 of 3
   280/282.40  162.54   1,655.64   5,563,745    62.1%  0 / 0         +0.169     +0.028    1,161      2 of 3
   270/271.06  151.20   1,644.30   5,525,637    65.0%  6 / 11        +0.177     +0.054    1,805      0 of 3
   260/263.50  143.64   1,636.74   5,500,232    69.6%  11 / 19       +0.331     -0.021    2,147      0 of 1
   =========== ======== ========== ============ ====== ============= ========== ========= ========== =======

The 300 um baseline repeats run ``urial_eq-signoff-1`` at this stage
exactly (+0.520 ns, +0.031 ns, 17,787 cells). Setup stays above the flow's
limit of -0.1 ns in every run and moves with the seed by as much as with
the band, so overflow decides. Hold missed by 0.021 ns at 260 um and by
0.006 ns on one 280 um seed, which the flow does not stop on at this stage.
On the clean seeds the route stage went on to detailed routing with no
router marker and no antenna violation.

2 Cause
=======

The band was raised from 240 to 300 um when the top's own logic came out of
synthesis at 18,600 cells (run ``urial_eq-place-1``). The logic is now
about 11,100 cells, and the routed top fills only 57.5% of the band's rows,
so a lower band and a smaller die looked possible.

3 Derivation
============

Cell area alone allows a band of 252 um. The top's cells take about
335,000 um2 when global placement starts, and at the placer's density of
0.60 they need 558,000 um2 of rows. Global placement reported 46.3% at
300 um and 57.1% at 260 um, in line with that.

The wiring sets a higher bound. The output buffers fill the top 118.78 um
of the band over its east half and obstruct Metal1 to Metal4, so below them
only the strip carries the horizontal wiring on both Metal3 and Metal5.
The buses across the line x = 2,100 um, under the west buffer, come to
454 bits from the RTL ports. The placed netlist has more nets across it,
because the units' own nets and the repair buffers spread along the band,
and the router's horizontal use matches the count of nets. The following
table shows this for the 300 um band, with the 270 um band's count beside
it.

.. table:: Nets across vertical lines

   =========== ================ ====================== =========================
   Line x (um) Placed nets      Metal3 and Metal5 use  Placed nets, 270 um band
   =========== ================ ====================== =========================
   840         585              589                    627
   1,260       647              654                    636
   1,680       422              428                    492
   2,100       619              615                    558
   2,520       538              530                    545
   2,950       319              322                    305
   =========== ================ ====================== =========================

With about three quarters of the horizontal tracks free of the supply
straps and the via stacks of the TopMetal1 pairs, 620 nets need a strip of
174 um, and so a band of about 295 um. The runs bear this out. The strip
of 173.88 um (290 um band) routed on every seed, 162.54 um on two of three,
and 151.20 um on none.

4 Overflow under the west buffer
================================

Every overflow lay on TopMetal1 at the pin edge of the west output buffer
(``u_merge.g_bank[0]``), between x = 1,970 and 2,460 um, above partition 2.
When the strip runs short, the router moves horizontal wires onto Metal5
over the buffer, which can be reached only on TopMetal1 because the buffer
obstructs the layers below. TopMetal1 has one or two free tracks in a
7.2 um gcell there, so its demand is the clearest sign of the strip's
shortage. It was 300 to 600 tracks at 290 and 300 um, 870 to 1,560 at
280 um and 1,660 to 2,150 at 270 and 260 um. The floorplan report and the
route stage's message of the 270 um band read as follows.

::

   die            3360.48 x 1644.30 um
   band           271.06 um high from y 1353.24
   global route overflows by 11 tracks

The table below gives the other seeds. Setup and hold are read as in the
first table.

.. table:: Global route with placement seeds 2 and 3

   ====== ====== ========= ========== ==========
   Band   Seed   Overflow  Setup (ns) Hold (ns)
   ====== ====== ========= ========== ==========
   300    2      0         +0.476     +0.013
   300    3      0         +0.620     +0.009
   290    2      0         +0.464     +0.063
   290    3      0         +0.509     +0.051
   280    2      0         +0.352     -0.006
   280    3      2         +0.204     +0.055
   270    2      6         +0.531     +0.034
   270    3      6         +0.248     +0.007
   ====== ====== ========= ========== ==========

5 Congestion maps
=================

A map of each band's last global route is written to
``build/h5/congestion_band<height>.png``, with the horizontal layers above
and the vertical layers below, north up, from 1,300 um to the top of the
die. Each gcell is coloured by the use of its most crowded layer against
its tracks, from dark blue (empty) through green (half) and yellow to red
(full). Grey marks the partitions, white outlines the partitions and the
output buffers, and white squares the edges that the router itself reported
over capacity. Use is read from the route guides of the stage's database,
and capacity is estimated from the tracks and blockages, which comes within
4% of the router's own totals on Metal3 to Metal5.

At 300 um the horizontal wiring fills the lowest 100 to 120 um of the band
and leaves its upper part lightly used west of the buffers, and few
TopMetal1 wires cross the buffers. At 280 um and below, columns of TopMetal1
wires stand over the west buffer, and at 270 and 260 um the router's
overflow marks sit along its pin edge. Note that the estimate reads the
columns of the TopMetal1 pairs and the partitions' pin edges tighter than
the router does, so only the white marks are the router's.

6 Flow and feed points
======================

Every file of the trial builds was written under the ``URIAL_BUILD`` given
on the command line (``build/h5/band<height>`` and its seed variants), as a
dry run showed beforehand and a listing afterwards. ``URIAL_BUILD`` is set
with ``=`` in the settings, so it follows make's command line but not the
environment. The die height follows ``URIAL_BAND_HEIGHT``, and with it the
output buffers and the side ports.

The feed points came out the same for every band, VDD at y = 692.680 um and
VSS at y = 672.680 um at x = 352.175 to 3,008.305 um. The TopMetal2 straps
are laid from the die's lower edge, and the points sit on the strap nearest
the middle of the partition row, so a lower band leaves the power sources
of the sign-off configuration where they are.

The following would need to change for a trial or an adopted band.

- The route stage holds global and detailed routing, and no target stops
  after global routing. The maps came from a session that repeats the
  stage's global route and saves its database before antenna repair. Its
  figures equal the stage's own for every band.
- Without the partition's ready mark, the top's build falls back to the
  partition's latest database, whose order-only prerequisite then runs the
  partition's own stage rules in ``build/eq_channel`` from any build folder
  of the top. A dry run before the mark was set listed them.
- The sign-off configuration and the hand-off rules name
  ``build/urial_eq/final``, so a trial outline needs a copy of the
  configuration before it can be signed off.
- An adopted band changes ``URIAL_BAND_HEIGHT`` and its comment in the
  settings and the outline given in specification Section 9.2, the layout
  document's Section 2, the integration notes and the README, and the
  comment of the die-area goal in the limits.

7 Not checked
=============

Only global routing is judged here. The trial bands were not taken through
the ECO, extraction or sign-off, so their static drop, extracted timing and
antenna figures are unknown, and setup and hold are on global-route
parasitics. Each band had three placement seeds, except 260 um, which had
one. A 290 um band would save 25,405 um2 (0.45%) of die but was not signed
off, and it stands within a few micrometres of the derived bound, so it was
not proposed.
