s/\bmedia_valid\b/media_swapped/g
s/\bmedia_ready\b/media_valid/g
s/\bmedia_swapped\b/media_ready/g
