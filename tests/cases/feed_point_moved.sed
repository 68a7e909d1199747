# Bad feed point list: the first VDD feed point moved 10 um north, off the chip strap
0,/\["TopMetal1", \([0-9.]*\), 60.000\]/s//["TopMetal1", \1, 70.000]/
