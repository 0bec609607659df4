# Router settings for extraction of the final database

# A route that leaves violations is still extracted, so that its timing and views can
# be read; the violations stand in the final report and the pending list.
set extract_options {-allow_connection_faults}
