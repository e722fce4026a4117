# A finished DEF with every cell in SLVT, no spares, a die ten times as tall, and cmd_valid moved
# to the east edge on M8.
s/^\(    - [^ ]* [A-Za-z0-9]*\)_ASAP7_75t_L /\1_ASAP7_75t_SL /
/^    - spare_[0-9]*_[0-9]* /d
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) )/DIEAREA ( 0 0 ) ( \1 \20 )/
/^    - cmd_valid + NET/,/FIXED/{
  s/LAYER M4/LAYER M8/
  s/FIXED ( 42 /FIXED ( 198678 /
}
