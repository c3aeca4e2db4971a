# ROUTER SETTINGS
# laypnr's repairs buffer nets against crosstalk, which no limit of this
# project asks for. At a top with hardened blocks that filled the channels,
# so the cures stay off from the clock tree on. The setting is kept in the
# database for the later stages.
set_signoff_parts -noise_cures 0
