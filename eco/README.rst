Metal-only changes
==================

A change list in this folder describes a change to a routed base that is made
in the signal wiring alone. The cells, their places, the fill, M1 and the
supply layers M8 and M9 stay as the base has them. The ECO stage
(``flow/eco.mk``) applies a list to a grade's routed base, routes only the nets
that the list touches, and writes a layout of its own under
``$(FLOW_BUILD)/eco/NAME/`` (``jtx.def``, ``jtx.gds`` and ``jtx.v``).

Change lists
------------

A list holds one edit a line. Text after ``#`` is a comment. Names are written
as in the DEF, with or without the backslashes before brackets.

=============================  ============================================================
Edit                           Effect
=============================  ============================================================
``create NET``                 makes a new net without pins
``connect INST/PIN NET``       moves the pin onto the net; a pin leaves its old net first
``disconnect INST/PIN``        takes the pin off its net
``revision BIT 0|1``           moves the loads of ``u_metal_rev.bitBIT_lo/L`` onto
                               ``u_metal_rev.bitBIT_hi/H`` (1) or back (0)
=============================  ============================================================

The stage refuses a list that would break these rules:

- Only a spare cell (``spare_*``) may take a connection on a pin that is on no
  net. Any other cell's pin can only move between nets.
- The revision cells are rewired by ``revision`` alone.
- No net may end with two drivers, or with loads and no driver, and no input
  that the base connects may be left on no net.
- Any other word, such as one that would add, remove, resize or move a cell,
  stops the stage.

Routing
-------

A net is touched when it gains or loses a pin or is new. Every other net is
held as special wiring while the touched nets are routed on M2 to M7, and M4 to
M7 for a net that reaches a clock pin. The vias that the base drops onto the
M1 pins of the touched nets stay where they are, and a pin that the base
reaches on its own M2 shape gets no new via. Only a pin without a via in the
base, such as a spare cell's output, takes a new one.

Base B parts each tie cell of an island from the logic cells beside it by one
empty site. The input via of ``inv0`` then lies two sites from the tie-low's
output via on their M2 track, not one, so ``inv0`` can leave the tie net like
any other spare input, and the trials use ``inv0`` and ``inv1`` as their
inverter pair. On release 1.3's base ``inv0`` abuts the tie-low and can't be
used.

A touched net that reaches a clock pin is routed anew from its driver. The
stage reports each register on such a net, its clock arrival and its worst
hold at the fast corner before and after, and fails where one ends below
the worst hold of the block at the start (``make eco-sinks-selftest`` lowers
one and sees the stage fail).

The stage then checks the result against its base. It fails when a cell or its
place, a pin, the special nets or any net outside the list differs, when a
touched net has other pins than the list gives, or when opens, design rule
violations, a GDS without its cell layouts or a negative worst slack that the
base did not have are found. It prints the rerouted nets and the slack of the
block and of each touched net at the slow and fast corners, before and after.

Running
-------

=========================================  ================================================
Command                                    Result
=========================================  ================================================
``make eco-trial GRADE=jtx``               routed base, digest check, the trial list
                                           ``jtx_trial.eco`` and the stage's self-test
``make eco GRADE=jtx ECO=NAME``            digest check, then the list ``eco/NAME.eco``
                                           on the grade's base
``make eco-stage GRADE=jtx ECO=NAME``      the list alone, on ``ECO_START`` (default the
                                           grade's routed base)
``make base-digest GRADE=jtx``             ``flow/base/jtx.digest`` from the routed base
``make base-check GRADE=jtx``              the routed base against its committed digest
``make base-check-selftest``               the digest check on a base with a moved cell
                                           and one with a moved wire
``make eco-selftest ECO=NAME``             the comparison on a result with a moved wire
                                           and a moved cell, and the refusal of a new cell
                                           and of a floating input
=========================================  ================================================

The digest of a routed base has one line a section (outline, cells, fill,
pins, blockages, special nets, nets, and the wiring of M1, M8 and M9), so a
failure names the section that differs. The trials of both grades are signed
off with ``signoff/jtx_trial.toml`` and ``signoff/jtx_1g2_trial.toml``, whose
frozen start is the grade's checked base.

Revision 1
----------

Metal revision 1 (release 1.4) was made on release 1.3's base from change
lists and patches that its commit, 798968a, keeps. Base B holds its rule in
the RTL. A pin's via is matched to the pin's own M1 shapes, since the
bounding box of an output such as a NAND2's Y holds the vias of its inputs.
