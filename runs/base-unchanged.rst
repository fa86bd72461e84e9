Released revisions rebuilt unchanged
====================================

The speed grade changed the constraints' structure, the layout scripts and
the Makefile that the base and the second stepping are built with. The two
released revisions must still come out as released, byte for byte, since
an equivalence proof would pass on renamed registers that place
differently. Two builds were compared:

* a clean clone of commit 9db87ef (release 1.0), built with ``make final
  eco`` (2 minutes 20 seconds);
* the clean clones of commit 35f79d8 (run S4) and of commit a0aab5d (run
  S6, the release run), each built with ``make signoff``.

All ran on the same machine with the same tool versions
(``tools/README.rst``) and the thread counts that the scripts pin. The two
later builds gave the same digests, listed once below.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits, 9db87ef
     - SHA-256, first 16 digits, 35f79d8 and a0aab5d
     - Result
   * - ``hampi_pna/synth.v``
     - ``96e77bf9d72a2f42``
     - ``96e77bf9d72a2f42``
     - identical
   * - ``hampi_pna/final.def``
     - ``ff5c1b09da4e4301``
     - ``ff5c1b09da4e4301``
     - identical
   * - ``hampi_pna_eco/final.def``
     - ``e179e994563fcd47``
     - ``e179e994563fcd47``
     - identical
   * - ``hampi_pna/final.v``
     - ``f19f336433954f1d``
     - ``f19f336433954f1d``
     - identical
   * - ``hampi_pna_eco/final.v``
     - ``9b43c55e90b510d0``
     - ``9b43c55e90b510d0``
     - identical

The same three files of release 1.0's run S3 (a clean clone of 5442d3d,
whose build inputs equal 9db87ef's) are identical to these as well. The
GDS files of every build differ, in the date stamps of their library and
structure headers alone: with those fields zeroed, a scratch script
outside the repository gave equal digests for both revisions' GDS in the
two builds.

In the repository, ``git diff 9db87ef`` on the released views
(``views/hampi_pna.lef``, ``views/hampi_pna_eco.lef`` and their four
Liberty files) is empty, and so is the diff of the base's and the ECO
revision's rows of ``runs/signoff.csv``: run S6 rewrote them with the same
values and added the speed grade's rows below them. The grade's views are
committed by their own target, ``make fast-commit-views``, which copies
only ``views/hampi_pna_fast*``.

Run S6 gave SIGNOFF PASS for both released revisions on these layouts
(``signoff-release-1.1.rst``).

How the base stays as it was
----------------------------

* ``constraints/func.sdc`` and ``shift.sdc`` now set the periods, the hold
  uncertainty and the transition limit, and read the rest from
  ``func_mode.sdc`` and ``shift_mode.sdc``. The commands that the timer
  runs are the same as before, in the same order.
* The layout scripts read the revision's SDC files from the environment
  that make sets, and new settings (``clock_gate_split_sinks`` 0,
  ``clock_trunk_at_butterfly`` 1) leave the base's steps as they were.
* The grade's RTL is a patched copy in ``build/hampi_pna_fast/rtl``, so
  ``rtl/`` is unchanged since release 1.0.

Stages were rebuilt, not reused: every stage's input record holds the
digests of its scripts and settings, which changed, so each stage of both
revisions ran again in each build.

Release 1.2
-----------

The compact derivative changed the Makefile, the layout scripts
(placement, clock tree, views), the flow settings, the tool hooks and the
project checks that the released revisions are built and checked with.
Each change is switched on by a setting that only the derivative sets, or
does nothing on an L-shaped outline. A clean build of commit c3cf33a
(release 1.1) with ``make final eco views`` and ``make fast-final
fast-views`` was compared with run S8, a clean clone of c1e6f81 built by
``make signoff``:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits, both builds
     - Result
   * - ``hampi_pna/synth.v``
     - ``96e77bf9d72a2f42``
     - identical
   * - ``hampi_pna/final.def``
     - ``ff5c1b09da4e4301``
     - identical
   * - ``hampi_pna/final.v``
     - ``f19f336433954f1d``
     - identical
   * - ``hampi_pna_eco/final.def``
     - ``e179e994563fcd47``
     - identical
   * - ``hampi_pna_eco/final.v``
     - ``9b43c55e90b510d0``
     - identical
   * - ``hampi_pna_fast/synth.v``
     - ``edad4d2eb3537b09``
     - identical
   * - ``hampi_pna_fast/final.def``
     - ``9b313421491e1bbe``
     - identical
   * - ``hampi_pna_fast/final.v``
     - ``7350c8f4bb05fc4a``
     - identical

The base's and the ECO revision's digests are those of release 1.0 above.
``git diff c3cf33a`` is empty on the nine committed views of the three
revisions and on their rows of ``runs/signoff.csv``; run S8 added the
derivative's sixteen rows only. The derivative's own synthesized netlist
is the base's, byte for byte (``96e77bf9d72a2f42``).

Release 1.3
-----------

The production layout and the metal stepping changed the Makefile, the
placement and clock tree scripts, the flow settings, the floorplan check
and its faults, and the project checks. Every change to the flow is
switched on by a setting that only the compact derivative sets
(``spare_island_pitch``, ``place_synchronizer_pairs``, the trial switch
``COMPACT_SRAM_BUFFERS``), and the stepping's rules apply to its own
revision alone. A clean build of commit aa68f6c with ``make final eco``
and ``make fast-final``, run S10 on a clean clone of 09249d5 and run S11
on a clean clone of bedf4e4 (``signoff-release-1.3.rst``) all gave the
digests of release 1.2 above for all eight files of the base, the ECO
revision and the speed grade.
``git diff c3cf33a`` is empty on their nine committed views and on their
rows of ``runs/signoff.csv``. The floorplan check gave the same verdict
lines as before on the released revisions' DEFs.
