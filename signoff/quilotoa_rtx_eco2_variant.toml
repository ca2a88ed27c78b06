# Quilotoa-RTX revision 2 variant, bench only

# The variant's SNAP still sets snap_outstanding when the launch is withheld.
# The bench must fail it, so this configuration never signs anything off.
include = ["signoff/quilotoa_rtx.limits.toml", "signoff/quilotoa_rtx.common.toml"]
design = "build/quilotoa_rtx_eco2/variant_src/design.json"
