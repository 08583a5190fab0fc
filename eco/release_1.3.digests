# Final layout of release 1.3 (build commit 7f33d89, run c08), one line a revision and kind:
# sha256 of the final DEF, and of the GDS's per-layer shape digests (the GDS
# writer stamps dates). Written by scripts/layout_digest.py write.
reva	def	4d15406f97cd4b9bfbbbb49d3210d9f8c1dccf9766eb346288342b21fe4ecfb6
reva	gds_layers	0250d6a94d0e2bf6255bebf394a4b176bb8bd8f0b98ae1e372ad5629b194c391
revb	def	055e36598aaba732f5eddfd4d9fd462f765a67b07f172ab9f1e4bfb5190789cc
revb	gds_layers	47efa592d855eb264573dcd6e95f571c9f60e5a992e7c78eb23d359f7288ff32
