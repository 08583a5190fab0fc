# Final layout of release 1.1 (build commit 38a837b), one line a revision and kind:
# sha256 of the final DEF, and of the GDS's per-layer shape digests (the GDS
# writer stamps dates). Written by scripts/layout_digest.py write.
reva	def	409fae36e0b2e2c51416648c2df443c0ba0c6cb604e2b4fc3c8e3d9ac7041ec3
reva	gds_layers	d783b33d95fdf1259b2a40003b3e3178bc5afc6cacaae341778bf74cad19c3d2
revb	def	84a050e451ab4a2612c81d9cd6875321610938a5399f71891c7a49326b2ff069
revb	gds_layers	fc04c0117de3e6c5405a5decc966caad88f255ad0fe63cd9cbb5575574f8504b
