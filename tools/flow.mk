# Layout tool

# The router runs the flow's stage scripts in batch
LAYOUT_RUN ?= laypnr -exit

include flow/Makefile.inc
