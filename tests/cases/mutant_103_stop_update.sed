# data_update is also true in the update cycle of a stop request.
s/assign data_update = update \&\& !rd_meta \&\& !rd_stop;/assign data_update = update \&\& !rd_meta;/
