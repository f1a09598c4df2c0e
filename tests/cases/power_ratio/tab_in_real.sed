# a real value change split by a tab, which the renaming would pass over
s/^r29.465 /r29.465\t/
