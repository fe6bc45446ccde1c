# Slice set-up before global routing

# Turn off the router's own crosstalk buffering of nets into and over the banks. No limit asks for it,
# and its 14,000 buffers overflowed the middle of the strip.
set_signoff_parts -noise_cures 0
