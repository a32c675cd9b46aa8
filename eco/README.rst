Release ECOs
============

Release 1.3.1 is a metal-only ECO on release 1.3's routed layout. Release 1.3
is not kept as a layout. ``make release-1.3`` rebuilds it from its own release
commit (9067bbd) in ``build/release-1.3`` and stops unless its final DEF matches
the sum in ``release-1.3.sha256``, recorded from run release-13. The ECO's
stages (``flow/eco.mk``) then patch that database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``release-1.3/``
     - release 1.3's versions of the RTL files that release 1.3.1 changes
   * - ``rtl-1.3.1.patch``
     - the RTL change, written by ``make eco-rtl-patch``
   * - ``release-1.3.sha256``
     - the sum of release 1.3's final DEF, from run release-13
   * - ``release-1.3-lef.sha256``
     - the sum of release 1.3's abstract, from run release-13, which the
       ECO's abstract must equal (``make lef-check``)
   * - ``release-1.1.sha256``
     - the sum of release 1.1's final DEF, from run release-11, which
       ``make release-1.1`` checks

``make eco-rtl`` applies the patch to a copy of release 1.3's files and stops
unless the result equals ``rtl/``. The ECO synthesizes that copy, and sign-off's
equivalence check compares the ECO's netlist with it.

Release 1.1 was a functional ECO on release 1.0's routed layout. Its commit
cb166a6 holds everything that builds it: release 1.0's versions of the five RTL
files that it changed, the RTL patch, the base's sums and the ECO's stage
scripts. ``make release-1.1`` unpacks that commit into
``build/release-1.1/source``, builds the release there with its own make files
and compares the final DEF with ``release-1.1.sha256``.
