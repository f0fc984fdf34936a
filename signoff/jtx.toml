include = ["signoff/jtx.limits.toml", "signoff/feed.toml", "signoff/block.toml", "signoff/jtx.common.toml"]

[files]
synth = "build/flow/sites4/synth/jtx.v"
def = "build/flow/sites4/final/jtx.def"
gds = "build/flow/sites4/final/jtx.gds"
