# Release 1.1 (tag release-1.1, commit e93d9be), run release-2
# Files without dates: the first 16 hex digits of sha256 in its MANIFEST.
veranda_dfe.v          ea4bcf93df6a9dd2
dfe_lane.v             8ce9779584d3bae0
dfe_lane.lef           2116c683de71e96f
dfe_lane_SS.lib        0fe80e8076b63444
dfe_lane_TT.lib        52939b86751eda9e
dfe_lane_FF.lib        9dcdf59faceeca6b
