ECO revision
============

The ``eco`` revision discards a datagram that receives an overlapping fragment
(*KELLS-FRA specification and plan*, section ECO). ``make eco-src`` copies
``rtl/``, ``tb/`` and ``tests/cases/`` to ``build/eco/src`` and applies every
patch here with ``patch -p1`` and no fuzz.

``overlap_discard.patch`` changes two units:

* ``kells_order``: a piece of nonzero length that the new fragment overlaps
  sets the walk's discard bit, which the result write carries into the
  context entry. ``kells_ctx`` is unchanged, since an append never overlaps.
* ``kells_reader``: a discarded datagram has no final record, so the deferred
  chains of its pieces are released by one new flop, ``release_owed``, in the
  first cycle after a piece that is not sent in which the free queue has
  room and no other entry. No datagram of this revision that is delivered has
  pieces that share a chain, so no chain is read after its release.

The bench takes the revision's expected results from ``tests/cases``, written
by ``model/gen_cases.py --rev eco`` for the runs that differ between the
revisions (``slice_eco_overlap``, ``fra_eco_orders``, ``fra_eco_review``).
The ECO stage, ``make eco``, runs on the routed base slice
(``flow/kells_slice/eco.tcl``); its sign-off configurations are
``signoff/kells_slice_eco.toml`` and ``signoff/kells_fra_eco.toml``.
