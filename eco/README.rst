ECO revision: fail tolerance
============================

The base revision's RTL and testbench stay frozen, so that ``make`` rebuilds the
base database exactly. The fail tolerance of the ECO revision is kept here as
patches for ``patch -p1`` from the project root:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``rtl.patch``
     - Tolerance field in ``CONTROL`` (register file), lane fail results out of
       the envelope compare, and the per-record fail allowance in the capture
       control
   * - ``tb.patch``
     - Testbench model of the tolerance, records with a chosen number and place
       of failing samples, the runs ``tolerance`` and ``tolerance_control``, and
       ``run_bench.sh`` reading its RTL and bench from a design description
   * - ``eco.mk``
     - Make targets, included from the ``Makefile``
   * - ``estimate.sh``
     - Cells and loop delay of the changed modules, base against ECO

``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies
both patches, again whenever a source or a patch changes in content. To change
the ECO, edit the files under ``build/eco/src`` and run ``make eco-patches``,
which rewrites both patches from that copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Does
   * - ``eco-bench``
     - Builds the patched bench on the patched RTL (``designs/wdb_eco.json``)
       and fails unless every run passes
   * - ``eco-trace-compare``
     - Port trace of the patched RTL against the trial RTL over the base's runs,
       in which the tolerance stays 0
   * - ``eco-trace-compare-fails``
     - The same on a copy whose tolerance resets to 1, which must differ
   * - ``eco-signoff-function``
     - ``signoff run signoff/wdb_eco.toml`` with lock, design, bench, coverage
       and mutants
   * - ``eco-estimate``
     - ``estimate.sh`` on ``rtl/`` and the patched copy

The ECO on the routed base database is made by ``flow/eco.mk``: ``eco-synth``,
``eco-patch``, ``eco-apply``, ``eco-route`` and ``eco-finish`` build it in
saved stages, ``signoff-eco`` runs sign-off of ``wdb_eco`` and the project's
checks on the ECO layout, and ``eco-signoff-early`` runs sign-off's early
checks on the synthesized netlist for CI.
