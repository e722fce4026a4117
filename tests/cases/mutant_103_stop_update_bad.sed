# data_update is also true in the update cycle of a metadata request, which moves the data counts.
s/assign data_update = update \&\& !rd_meta \&\& !rd_stop;/assign data_update = update \&\& !rd_stop;/
