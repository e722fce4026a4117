# Every spare flop of a placed DEF is moved to the core's southwest corner, so that the other
# squares of logic keep none.
s/^\(    - spare_[0-9]*_0 SDFH[^ ]* + PLACED\) ( [0-9]* [0-9]* )/\1 ( 1080 1080 )/
