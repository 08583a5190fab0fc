# Final layout of release 1.3 (revision A's layout sources of commit 9a45ace,
# revision B's of the commit that adds these lines, rebuilt by make signoff
# in run c10), one line a revision and kind: sha256 of the
# final DEF, and of the GDS's per-layer shape digests (the GDS writer stamps
# dates). Written by scripts/layout_digest.py write.
reva	def	03af85a5cbf2cffc1671ae3d707b1ba146e34959ad2a24e4d9c1b364f218da14
reva	gds_layers	1523c4fc527bdaf9f0a38cde0fd219b5a1890740be69d64d7c1994c331b561e2
revb	def	04dc9794356fee247b4183e1bd2c77b1ac365dfe4e8e341347033545c28cc593
revb	gds_layers	27f17b8e171ac44cdb48fa70b996b7a6aa236d76222061dde1ecd7752c94b7e6
