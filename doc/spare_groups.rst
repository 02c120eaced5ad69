.. Written by scripts/check_spares.tcl (make check-spares SPARES_TABLE=...) from run r20 (layout of cf9fc37).

.. list-table:: Spare cell groups, centres in um from the die origin, run r20 (layout of cf9fc37)
   :header-rows: 1

   * - Group
     - Centre x
     - Centre y
   * - ``spare_g000``
     - 404.9
     - 453.6
   * - ``spare_g001``
     - 404.9
     - 627.5
   * - ``spare_g002``
     - 1423.4
     - 453.6
   * - ``spare_g003``
     - 1423.4
     - 627.5
   * - ``spare_g004``
     - 2441.5
     - 453.6
   * - ``spare_g005``
     - 2441.5
     - 627.5
   * - ``spare_g006``
     - 451.0
     - 820.3
   * - ``spare_g007``
     - 612.7
     - 820.3
   * - ``spare_g008``
     - 775.0
     - 820.3
   * - ``spare_g009``
     - 937.2
     - 820.3
   * - ``spare_g010``
     - 1099.0
     - 820.3
   * - ``spare_g011``
     - 1261.2
     - 820.3
   * - ``spare_g012``
     - 1423.4
     - 820.3
   * - ``spare_g013``
     - 1585.2
     - 820.3
   * - ``spare_g014``
     - 1747.4
     - 820.3
   * - ``spare_g015``
     - 1909.2
     - 820.3
   * - ``spare_g016``
     - 2071.4
     - 820.3
   * - ``spare_g017``
     - 2233.7
     - 820.3
   * - ``spare_g018``
     - 2395.4
     - 820.3
   * - ``spare_g019``
     - 451.0
     - 1035.7
   * - ``spare_g020``
     - 612.7
     - 1035.7
   * - ``spare_g021``
     - 775.0
     - 1035.7
   * - ``spare_g022``
     - 937.2
     - 1035.7
   * - ``spare_g023``
     - 1099.0
     - 1035.7
   * - ``spare_g024``
     - 1261.2
     - 1035.7
   * - ``spare_g025``
     - 1423.4
     - 1035.7
   * - ``spare_g026``
     - 1585.2
     - 1035.7
   * - ``spare_g027``
     - 1747.4
     - 1035.7
   * - ``spare_g028``
     - 1909.2
     - 1035.7
   * - ``spare_g029``
     - 2071.4
     - 1035.7
   * - ``spare_g030``
     - 2233.7
     - 1035.7
   * - ``spare_g031``
     - 2395.4
     - 1035.7
   * - ``spare_g032``
     - 451.0
     - 1251.2
   * - ``spare_g033``
     - 612.7
     - 1251.2
   * - ``spare_g034``
     - 775.0
     - 1251.2
   * - ``spare_g035``
     - 937.2
     - 1251.2
   * - ``spare_g036``
     - 1099.0
     - 1251.2
   * - ``spare_g037``
     - 1261.2
     - 1251.2
   * - ``spare_g038``
     - 1423.4
     - 1251.2
   * - ``spare_g039``
     - 1585.2
     - 1251.2
   * - ``spare_g040``
     - 1747.4
     - 1251.2
   * - ``spare_g041``
     - 1909.2
     - 1251.2
   * - ``spare_g042``
     - 2071.4
     - 1251.2
   * - ``spare_g043``
     - 2233.7
     - 1251.2
   * - ``spare_g044``
     - 2395.4
     - 1251.2
   * - ``spare_g045``
     - 404.9
     - 1444.0
   * - ``spare_g046``
     - 404.9
     - 1625.4
   * - ``spare_g047``
     - 2441.5
     - 1444.0
   * - ``spare_g048``
     - 2441.5
     - 1625.4
   * - ``spare_g049``
     - 451.0
     - 1818.2
   * - ``spare_g050``
     - 612.7
     - 1818.2
   * - ``spare_g051``
     - 775.0
     - 1818.2
   * - ``spare_g052``
     - 937.2
     - 1818.2
   * - ``spare_g053``
     - 1099.0
     - 1818.2
   * - ``spare_g054``
     - 1261.2
     - 1818.2
   * - ``spare_g055``
     - 1423.4
     - 1818.2
   * - ``spare_g056``
     - 1585.2
     - 1818.2
   * - ``spare_g057``
     - 1747.4
     - 1818.2
   * - ``spare_g058``
     - 1909.2
     - 1818.2
   * - ``spare_g059``
     - 2071.4
     - 1818.2
   * - ``spare_g060``
     - 2233.7
     - 1818.2
   * - ``spare_g061``
     - 2395.4
     - 1818.2
   * - ``spare_g062``
     - 451.0
     - 2033.6
   * - ``spare_g063``
     - 612.7
     - 2033.6
   * - ``spare_g064``
     - 775.0
     - 2033.6
   * - ``spare_g065``
     - 937.2
     - 2033.6
   * - ``spare_g066``
     - 1099.0
     - 2033.6
   * - ``spare_g067``
     - 1261.2
     - 2033.6
   * - ``spare_g068``
     - 1423.4
     - 2033.6
   * - ``spare_g069``
     - 1585.2
     - 2033.6
   * - ``spare_g070``
     - 1747.4
     - 2033.6
   * - ``spare_g071``
     - 1909.2
     - 2033.6
   * - ``spare_g072``
     - 2071.4
     - 2033.6
   * - ``spare_g073``
     - 2233.7
     - 2033.6
   * - ``spare_g074``
     - 2395.4
     - 2033.6
   * - ``spare_g075``
     - 451.0
     - 2249.1
   * - ``spare_g076``
     - 612.7
     - 2249.1
   * - ``spare_g077``
     - 775.0
     - 2249.1
   * - ``spare_g078``
     - 937.2
     - 2249.1
   * - ``spare_g079``
     - 1099.0
     - 2249.1
   * - ``spare_g080``
     - 1261.2
     - 2249.1
   * - ``spare_g081``
     - 1423.4
     - 2249.1
   * - ``spare_g082``
     - 1585.2
     - 2249.1
   * - ``spare_g083``
     - 1747.4
     - 2249.1
   * - ``spare_g084``
     - 1909.2
     - 2249.1
   * - ``spare_g085``
     - 2071.4
     - 2249.1
   * - ``spare_g086``
     - 2233.7
     - 2249.1
   * - ``spare_g087``
     - 2395.4
     - 2249.1
   * - ``spare_g088``
     - 404.9
     - 2441.9
   * - ``spare_g089``
     - 404.9
     - 2615.8
   * - ``spare_g090``
     - 1423.4
     - 2441.9
   * - ``spare_g091``
     - 1423.4
     - 2615.8
   * - ``spare_g092``
     - 2441.5
     - 2441.9
   * - ``spare_g093``
     - 2441.5
     - 2615.8
