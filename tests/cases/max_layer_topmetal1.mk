# -----------------------------------------------------------------------------
# max_layer_topmetal1.mk : routing settings that reach TopMetal1
# -----------------------------------------------------------------------------

export MAX_ROUTING_LAYER = TopMetal1
