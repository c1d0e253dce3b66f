# Release 1.1 (tag release-1.1, commit e93d9be), run release-2
# Files without dates: the first 16 hex digits of sha256 in its MANIFEST.
veranda_dfe.v          ea4bcf93df6a9dd2
dfe_lane.v             8ce9779584d3bae0
dfe_lane.lef           2116c683de71e96f
dfe_lane_SS.lib        0fe80e8076b63444
dfe_lane_TT.lib        52939b86751eda9e
dfe_lane_FF.lib        9dcdf59faceeca6b
# GDS and SPEF without dates. The MANIFEST holds only their checksums with
# dates, so these come from the rebuild of release 1.1 by make in run
# eco1-1, whose netlists, LEF and Liberty match the MANIFEST above.
veranda_dfe.gds        27065ce0f584ab67011782810cad115cea6631ac6acde5998ac5b2014375dc2a
veranda_dfe.spef       1af23125a09dcb4c1feff2f9c401945a4261156cd51c9f5464537bfb28fbcdf3
dfe_lane.gds           8fa59ccb30b64422cea319dfb712d46d79fdc8943f88cb691dfdb29404223641
dfe_lane.spef          a64258fd2c325993703882dfa7329425fc39a3fab242d79f164524ad21a913ce
