# Sign-off configuration of prx_chip around an estimator pass

# This run takes power and IR in the workload's estimator window (-D window=est), the pass of a training symbol that
# updates chan_est and writes slot_snr. Its peak bound for release 2.0 is 15% under release 1.4's 87.8 mW. Every
# other setting is the chip's own.
include = "signoff/prx_chip.toml"

[[goal]]
figure = "power_mw"
max = 74.6
