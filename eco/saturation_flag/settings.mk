# registers of the patched RTL that the ECO adds, and the prefix of its cells and nets
ECO_REGISTERS := u_engine.u_writeback.clipped$$* u_regfile.saturated$$*
ECO_PREFIX := eco_sat

# its sign-off configuration's name, for the figures that read its run
SIGNOFF_NAME := campbellite_chn_sat
