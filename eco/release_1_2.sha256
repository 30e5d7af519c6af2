# Release 1.2 final layout, rebuilt by make gds from the release commit, written by make eco-checksums
# The GDS digest is the sha256 of the file with the BGNLIB and BGNSTR dates
# zeroed, since the GDS writer stamps the time of each run.
47b2e3ad7bf444ace2505685a6f34b9d993843a58a6b1ce7b573dae1df9fb333  sha256      8_eco.def
fcfa0c423d2940cddeec818bb67bd9b4ba625fd5b85f508dedd51285e1387f8a  gds-digest  paterna_ssp.gds
