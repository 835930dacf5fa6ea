# Base layers of release 1.2 (commit 1d55ed0), written from each revision's
# final DEF by scripts/base_layers.py hash: revision, SHA-256, components
xtc       6fb5631e1561790a21b0e005a9bf3fdcc68776b6bc1af22e41c6898bf83569e8  263082
xtc_revb  86a2e23758a46513bd8b423663a2014f13cb6109a7ecf9a03aeb5044129aac36  238502
