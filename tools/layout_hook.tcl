# laypnr cures crosstalk on every net into or over a hardened block, which no sign-off limit
# asks for: on the top's global routes that took 13,700 buffers for 89 slew misses
set_signoff_parts -noise_cures 0
