# Faults of release 1.1's LLR clamp: hand-made mutants of the clamp in
# det_llr.v, each a patch on the ECO's copy of the sources
# (build/eco/llr31/tree), and each caught by the bench. tests/faults/llr31/README.rst
# lists them.

# The clamp is tied low
[[fault]]
patch = "tests/faults/llr31/clamp_never_set.patch"
fails = "bench"

# final_pass is dropped from the clamp
[[fault]]
patch = "tests/faults/llr31/clamp_every_pass.patch"
fails = "bench"

# The sign of the LLR in place of the posterior's
[[fault]]
patch = "tests/faults/llr31/clamp_llr_sign.patch"
fails = "bench"

# The -32 test drops its term for a nonzero low part
[[fault]]
patch = "tests/faults/llr31/clamp_misses_minus32.patch"
fails = "bench"

# The -32 test drops bit 5
[[fault]]
patch = "tests/faults/llr31/clamp_drops_bit5.patch"
fails = "bench"

# The arm for an LLR outside -64 to 63 takes the inverted sign
[[fault]]
patch = "tests/faults/llr31/clamp_out_of_scale_high.patch"
fails = "bench"

# The clamp is ORed into bit 1
[[fault]]
patch = "tests/faults/llr31/clamp_on_bit1.patch"
fails = "bench"

# The test reads the scaled extrinsic in place of the posterior
[[fault]]
patch = "tests/faults/llr31/clamp_tests_extrinsic.patch"
fails = "bench"
