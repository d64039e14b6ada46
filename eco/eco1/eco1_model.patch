--- a/model/srsa_model.py
+++ b/model/srsa_model.py
@@ -180,6 +180,7 @@
     slot: list
     beam: list
     best: dict = field(default_factory=dict)
+    limited: bool = False
 
 
 def pairing_search(cand, cand_power, compatible, spread):
@@ -207,7 +208,8 @@
             slot[p] = i
             beam[p] = cand[p][i]
             mask |= 1 << p
-        return SearchResult(rank, code, total, mask, slot, beam, best)
+        limited = any(higher in best for higher in range(rank + 1, PORTS + 1))
+        return SearchResult(rank, code, total, mask, slot, beam, best, limited)
     raise AssertionError("rank 1 always passes, so the search cannot come out empty")
 
 
@@ -221,6 +223,7 @@
         beat0 |= result.slot[p] << (8 * p + 13)
     beat0 |= thresh << 40
     beat0 |= spread << 44
+    beat0 |= int(result.limited) << 47
     beat0 |= (seq & 0xFFFF) << 48
     beat1 = result.total
     return beat0, beat1
@@ -234,6 +237,7 @@
         "slot": [(beat0 >> (8 * p + 13)) & 0x3 for p in range(PORTS)],
         "thresh": (beat0 >> 40) & 0xF,
         "spread": (beat0 >> 44) & 0x7,
+        "limited": (beat0 >> 47) & 0x1,
         "seq": (beat0 >> 48) & 0xFFFF,
         "total": beat1 & ((1 << 40) - 1),
     }
@@ -346,7 +350,18 @@
     return [[[sample] * SUBBANDS for _ in range(BEAMS)] for _ in range(PORTS)]
 
 
+def spread_ladder_user(amplitudes):
+    """Beam 5 + p of port p holds I = Q = amplitude in subband p alone, so no two ports correlate."""
+    spectra = uniform_user(0)
+    for port, amplitude in enumerate(amplitudes):
+        spectrum = [(0, 0)] * SUBBANDS
+        spectrum[port] = (amplitude, amplitude)
+        spectra[port][5 + port] = spectrum
+    return spectra
+
+
 def search_by_sorting(cand, cand_power, compatible, spread):
+    higher_valid = False
     for rank in range(PORTS, 0, -1):
         options = []
         for ports in itertools.combinations(range(PORTS), rank):
@@ -362,7 +377,8 @@
         if options:
             _, code, powers = min(options)
             if spread_test(powers, spread):
-                return rank, code
+                return rank, code, higher_valid
+            higher_valid = True
     return None
 
 
@@ -402,6 +418,7 @@
 
     # Search against a second formulation that sorts every valid choice per rank
     mismatches = 0
+    flagged = 0
     for _ in range(300):
         cand = [[generator.randrange(6) for _ in range(SLOTS)] for _ in range(PORTS)]
         cand_power = [[generator.choice([0, 1, 3, 4, 8]) for _ in range(SLOTS)] for _ in range(PORTS)]
@@ -409,8 +426,10 @@
                       for p, q in PORT_PAIRS for i in range(SLOTS) for j in range(SLOTS)}
         spread = generator.randrange(3)
         found = pairing_search(cand, cand_power, compatible, spread)
-        mismatches += (found.rank, found.code) != search_by_sorting(cand, cand_power, compatible, spread)
-    check(mismatches == 0, "pairing search agrees with a sort of every valid choice on 300 tables")
+        mismatches += (found.rank, found.code, found.limited) != search_by_sorting(cand, cand_power, compatible, spread)
+        flagged += found.limited
+    check(mismatches == 0, "pairing search and spread-limited flag agree with a sort of every valid choice on 300 tables")
+    check(0 < flagged < 300, f"{flagged} of the 300 tables are spread-limited, so both flag values are compared")
 
     # All-zero user
     result = evaluate_user(user_tdata(uniform_user(0)), 8, 2, 0)
@@ -419,6 +438,7 @@
     check(search.slot == [3, 2, 1, 0] and search.beam == [3, 2, 1, 0] and search.total == 0,
           "all-zero user has slots 3, 2, 1, 0, beams 3, 2, 1, 0 and sum 0")
     check((result.beat0, result.beat1) == (0x00002800214263F4, 0), "all-zero report beats by hand")
+    check(decode_report(result.beat0, result.beat1)["limited"] == 0, "all-zero user at rank 4 has bit 47 clear")
 
     # I = Q = 1000 everywhere
     words = user_tdata(uniform_user(1000))
@@ -430,6 +450,16 @@
     check((search.rank, search.port_mask, search.slot[0], search.beam[0]) == (1, 1, 0, 0),
           "I = Q = 1000 reports rank 1, port 0, slot 0, beam 0")
     check((result.beat0, result.beat1) == (0x0005280000000011, 128000000), "I = Q = 1000 report beats by hand")
+    check(not any(rank in search.best for rank in (2, 3, 4)) and not search.limited,
+          "I = Q = 1000 has no valid combination above rank 1, so bit 47 is clear")
+
+    # Spread-limited: powers at 1/4, 1, 1/100 and 1 of the largest
+    result = evaluate_user(user_tdata(spread_ladder_user([1000, 2000, 200, 2000])), 8, 2, 0)
+    search = result.search
+    check(4 in search.best and search.rank == 3 and search.limited,
+          "rank 4 fails the spread test at s = 2, rank 3 passes with equality and bit 47 is set")
+    check((result.beat0, result.beat1) == (0x0000A808000605B3, 18000000),
+          "spread-limited report beats by hand")
 
     # Framing
     stray = (0x1234, 1, 0)
@@ -457,7 +487,7 @@
     for beat0, beat1 in outcome.reports:
         fields = decode_report(beat0, beat1)
         print(f"  seq {fields['seq']:5d} rank {fields['rank']} mask {fields['mask']:04b} "
-              f"beams {fields['beam']} slots {fields['slot']} sum {fields['total']}")
+              f"beams {fields['beam']} slots {fields['slot']} sum {fields['total']} limited {fields['limited']}")
 
 
 def main():
