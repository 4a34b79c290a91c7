# Release cells that the ECO replaces, written by flow/eco_frozen.py from the
# ECO's change list; make eco-frozen-list writes it anew. The placement check
# does not count fill, so the filler and decap cells that new cells displaced
# are not listed.
[frozen]
except = [
  "_47295_",
  "_47322_",
  "_47323_",
  "_47355_",
  "_47444_",
  "_47445_",
  "_47446_",
  "_47447_",
  "_47448_",
  "_47449_",
  "_47450_",
  "_47451_",
  "_47452_",
  "_47453_",
  "_47454_",
  "_47455_",
  "_47456_",
  "_47457_",
  "_47458_",
  "_47459_",
  "_47460_",
  "_47461_",
  "_47462_",
  "_47463_",
  "_47464_",
  "_47465_",
  "_47466_",
  "_47467_",
  "_47468_",
  "_47469_",
  "_47470_",
  "_47471_",
  "_47472_",
  "_47473_",
  "_47474_",
  "_47475_",
  "_47476_",
  "_47477_",
  "_47478_",
  "_47620_",
  "_74166_",
  "_74167_",
  "_74170_",
  "_74171_",
  "_74305_",
  "_74306_",
  "_74339_",
  "_79232_",
]
