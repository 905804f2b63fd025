# Layout tool

# The router runs the flow's stage scripts in batch
LAYOUT_RUN ?= laypnr -exit

# Bound the skew of the partition's trees, which the router's tree builder would otherwise
# spend on data paths
export PNR_CTS_OPTIONS := -max_skew 0.15

include flow/Makefile.inc
