# ---------------------------------------------------------------------------
# lahr_rad_drc.toml   DRC of the Lahr-RAD block with the extra rules
# ---------------------------------------------------------------------------

# The extra rules need about 32 GB on their own, and the whole run up to
# 40 GB, so they run after it on a machine of 48 GB, in a drc run of this
# configuration (make drc-extra).
include = "signoff/lahr_rad.toml"
name    = "lahr_rad"

[decks]
extra_rules = true
