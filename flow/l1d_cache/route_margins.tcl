# Extracted slews at the evict outputs came out up to 19% over the estimate from global
# routing (C3), so the repair after global routing aims 20% under the limit.
set ::env(SLEW_MARGIN) 20
