# -----------------------------------------------------------------------------
# wrap.mk : simulator command of the event counter wrap bench
# -----------------------------------------------------------------------------

# RTL or netlist with the kit's cell models, without timing
WRAP_RUN = $(SIMULATOR) sim -nospecify +define+FUNCTIONAL --threads 4 --build-threads 4 --top evb_wrap_tb
