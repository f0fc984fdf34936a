# Trial of the metal-only ECO stage on the 1.0 GHz base (make eco-trial):
# a few nets of the output stage behind spare cells, with the function kept.
# It is signed off in its own run and not released.
# named as its grade, so that the figures of the trial are held to the
# base's records and the locked limits of that name apply
name = "jtx"
include = ["signoff/jtx.limits.toml", "signoff/feed.toml", "signoff/block.toml", "signoff/jtx.common.toml"]

[files]
synth = "build/flow/sites4/synth/jtx.v"
def = "build/flow/sites4/eco/jtx_trial/jtx.def"
gds = "build/flow/sites4/eco/jtx_trial/jtx.gds"

[frozen]
start = "build/flow/sites4/final/jtx.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "logic"]
layers = ["M1", "M8", "M9"]
except = ["eco_*"]
reason = "a metal-only change: cells, their places and the fill, M1 and the supply layers M8 and M9 stay those of the base whose digest is committed, and the trial keeps the function, so only spare cells and rewired nets may differ in the logic. The nets eco_* are driven by spare outputs, which have no via in the base; each takes one new VIA12 inside the output pin's M1, so V1 changes there and the drawn M1 does not"
