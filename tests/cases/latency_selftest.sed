# -----------------------------------------------------------------------------
# latency_selftest.sed  Delays butterfly write-back by one register
# -----------------------------------------------------------------------------
s/TAP_BUTTERFLY_WRITE = 9;/TAP_BUTTERFLY_WRITE = 10;/
