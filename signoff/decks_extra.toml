# -----------------------------------------------------------------------------
# decks_extra.toml : the kit's extra-rule decks as well
# -----------------------------------------------------------------------------

# One of the extra decks ran 159 min alone on this die, 179 min with the
# spare cells, and was once stopped by the command's 180-minute time-out on a
# loaded machine, so its time-outs are tripled.
patience = 3

[decks]
extra_rules = true
