# laypnr's own optimisation settings, read by every stage of the layout flow
# keep the AND and OR gates of synchronous resets, which eqcheck's reset rules look for
set_opt_config -keep_reset_gates 1
