ef6ef4566ad129f7555b00de8bf4d1f6  final.def of release 1.3 (R26, build commit e3de35e, GRADE=150)
