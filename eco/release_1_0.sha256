# Release 1.0 final layout, rebuilt by make gds from the release commit
# The GDS digest is the sha256 of the file with the BGNLIB and BGNSTR dates
# zeroed, since the GDS writer stamps the time of each run.
1eacb57a6eaf928fd4948c95c5b99563abb19471191331c17a61ebe3e109bf63  sha256      8_eco.def
b24f6ce561e5cd7eed2bae2994ebc909fcb9d809bad4ac8736ecf09c64bc9012  gds-digest  paterna_ssp.gds
