# Final layout of release 1.3 (layout sources of commit 9a45ace, rebuilt by
# make signoff in run c09), one line a revision and kind: sha256 of the
# final DEF, and of the GDS's per-layer shape digests (the GDS writer stamps
# dates). Written by scripts/layout_digest.py write.
reva	def	03af85a5cbf2cffc1671ae3d707b1ba146e34959ad2a24e4d9c1b364f218da14
reva	gds_layers	1523c4fc527bdaf9f0a38cde0fd219b5a1890740be69d64d7c1994c331b561e2
revb	def	ce27d3ec186abe65ddf8a313db12d211de0cbfe7996e9bbf648caa9cee8bb170
revb	gds_layers	4d2ac70be251386a86691de4d0287337b06d3144608ecf028e0bacdfabbf2f24
