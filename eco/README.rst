Release 1.1 ECO
===============

Release 1.1 is made as a functional ECO on release 1.0's routed layout. The
layout of release 1.0 is not kept as a file. The flow rebuilds it from this
checkout as the ECO's base, and the ECO stages patch that base.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``release-1.0/``
     - release 1.0's versions of the RTL files that release 1.1 changes
   * - ``release-1.0.sha256``
     - sums of release 1.0's final DEF and abstract, from run release-1
   * - ``rtl-1.1.patch``
     - the RTL change, written by ``make eco-rtl-patch``

``make base-check`` builds the base with the flow's own stages, taking the
files in ``release-1.0/`` in place of those in ``rtl/``, and compares its final
DEF and abstract with the recorded sums. A base that differs from what
integration received stops there. ``make eco-rtl`` applies the patch to a copy
of release 1.0's files and stops unless the result equals ``rtl/``. The ECO
synthesizes that copy.
