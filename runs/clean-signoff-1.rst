.. ============================================================================
.. clean-signoff-1.rst
.. make signoff from a clean checkout
.. ============================================================================

=====================
Run clean-signoff-1
=====================

``make signoff`` was run on a clean clone of the repository, with an empty
build folder, so that every level was rebuilt from the sources: synthesis,
both layout flows to GDS, the sign-off command on the partition and then on
the top, and the project's seven scripts.

The first invocation rebuilt the partition to GDS and passed its whole
sign-off in 27 minutes:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS eq_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

It then stopped at the top on two faults of the ``signoff`` recipe itself:

* the first make exported the top's partition database path, which it had
  found by a wildcard before the partition existed, as an empty value, and
  the second make kept it (``no partition database among ...``);
* the recipe did not build the partition's final views, so the top was laid
  out on its fallback views and its sign-off found no
  ``build/eq_channel/abstract/eq_channel.lef``.

Both were fixed in the ``Makefile``, and the rest of the recipe
(``abstract-eq_channel``, ``signoff-urial_eq``, ``check-scripts``) was run
in the same build. The partition's views and the top's final DEF came out
with the same checksums as those of the working build, and the result was:

::

   SIGNOFF PASS urial_eq: 31 passed; not applicable: frozen, rebuilt, faults
   PASS scan: 20 chains, 15914 flops, pattern arrived after each chain's length
   PASS xprop
   PASS flat timing: no negative slack in any mode at either corner
   PASS power: both ratios within their limits
   PASS ir: combined drop 0.630% within 1.60%
   PASS bist: all 14 SRAMs pass March SS on the netlists
   PASS floorplan
   PASS check-scripts

Every level therefore passes the sign-off command and every script passes
on one clean build. The recipe as now committed was not run again from an
empty build folder in one invocation.
