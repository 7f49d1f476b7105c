ECO revision
============

The ``eco`` revision discards a datagram that receives an overlapping fragment
(*KELLS-FRA specification and plan*, section ECO). ``make eco-src`` copies
``rtl/``, ``tb/`` and ``tests/cases/`` to ``build/eco/src`` and applies every
patch here with ``patch -p1`` and no fuzz.

``overlap_discard.patch`` changes one unit, ``kells_order``: a piece of
nonzero length that the new fragment overlaps sets the walk's discard bit,
which the result write carries into the context entry. ``kells_ctx`` is
unchanged, since an append never overlaps. The reader's release of a
discarded datagram's deferred chains (``release_owed``) is in the RTL of
both revisions.

The bench takes the revision's expected results from ``tests/cases``, written
by ``model/gen_cases.py --rev eco`` for the runs that differ between the
revisions (``slice_eco_overlap``, ``slice_eco_reader_hold``, ``fra_eco_orders``,
``fra_eco_review``).
The ECO stage, ``make eco``, runs on the routed base slice
(``flow/kells_slice/eco.tcl``); its sign-off configurations are
``signoff/kells_slice_eco.toml`` and ``signoff/kells_fra_eco.toml``.
