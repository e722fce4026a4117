# A timing model without the pin media_valid.
/^    pin("media_valid")/,/^    }/d
