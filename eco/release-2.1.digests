# Release 2.1 (tag release-2.1, commit 5440156), run release-6
# Files without dates: the first 16 hex digits of sha256 in its MANIFEST.
veranda_dfe.v          5a03609318960b1e
dfe_lane.v             7094f6e237b03e2d
dfe_lane.lef           2116c683de71e96f
dfe_lane_SS.lib        acddf53613a3e39c
dfe_lane_TT.lib        fe0d83698eb14f5b
dfe_lane_FF.lib        a8ee2b71453be53d
# GDS and SPEF without dates, from run release-6's build by tools/dateless_digest.py
veranda_dfe.gds        be443279d8c6ca06
veranda_dfe.spef       495153de72184243
dfe_lane.gds           a4330d2ab11f9a04
dfe_lane.spef          33656d74dc978edc
