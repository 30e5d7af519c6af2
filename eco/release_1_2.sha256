# Release 1.2 final layout, rebuilt by make gds from the release commit, written by make eco-checksums
# The GDS digest is the sha256 of the file with the BGNLIB and BGNSTR dates
# zeroed, since the GDS writer stamps the time of each run.
ab416d482df27331c1f512f62ce4fd0313435a70b333d7e9a523f2c07309c035  sha256      8_eco.def
a26bb9a35c0b836efec60576158a980bdefb790587b61f77ada0d02fc1ddaefe  gds-digest  paterna_ssp.gds
