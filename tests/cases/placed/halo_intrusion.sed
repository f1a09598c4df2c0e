# the first placed standard cell moved onto the corner of the lowest payload buffer
0,/^\(    - [^ ]* sg13g2_[a-z0-9_]* + PLACED\) ( [0-9-]* [0-9-]* )/s//\1 ( 40000 40000 )/
