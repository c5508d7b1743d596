--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -192,15 +192,18 @@
 # Lookup sequences
 
 def lookup_descriptors(rng):
-    """Surfaces whose tile rows share sets, so that lookups evict each other."""
+    """Surfaces whose tile rows share sets, so that lookups evict each other,
+    each also under the other table select, as after a reallocation."""
     descs = []
     for k in range(4):
         width = 16 * rng.randint(1, 4)
-        descs.append(m.make_descriptor(
+        fields = dict(
             luma_base=rng.getrandbits(37), luma_pitch=rng.choice((128, 256, 64)),
             width16_m1=width // 16 - 1, height16_m1=rng.randint(3, 15),
             chroma_base=rng.getrandbits(26), chroma_pitch=rng.choice((32, 64, 16)),
-            wrap_u=rng.getrandbits(1), wrap_v=rng.getrandbits(1), qsel=0))
+            wrap_u=rng.getrandbits(1), wrap_v=rng.getrandbits(1))
+        descs.append(m.make_descriptor(qsel=k & 1, **fields))
+        descs.append(m.make_descriptor(qsel=1 - (k & 1), **fields))
     return descs
 
 
@@ -221,6 +224,9 @@
         mask = cache.sample(desc, m.Footprint(desc, u, v))
         records.append(record(TYPE_LOOKUP, field(sweep, 248, 1) | field(word, 116, 128)
                               | field(u, 92, 24) | field(v, 68, 24) | field(mask, 0, 8)))
+    if cache.reallocations == 0:
+        raise SystemExit("no lookup found its block under the other table select")
+    print("%d lookups replaced their block held under the other table select" % cache.reallocations)
     return records
 
 
--- a/model/txs_model.py
+++ b/model/txs_model.py
@@ -262,13 +262,14 @@
 # Cache banks
 
 class Cache:
-    """Tags and not-recently-used bits of the four banks."""
+    """Tags, table selects and not-recently-used bits of the four banks."""
 
     LUMA_SETS = 128
     CHROMA_SETS = 32
 
     def __init__(self):
         self.sweep()
+        self.reallocations = 0
 
     def sweep(self):
         self.tags = {
@@ -280,23 +281,31 @@
             "chroma": [[0] * self.CHROMA_SETS for _ in range(4)],
         }
 
-    def lookup(self, plane, bank, tile):
-        """True on a hit; a miss allocates the victim way."""
+    def lookup(self, plane, bank, tile, qsel=0):
+        """True on a hit; a miss allocates the victim way. A way holds
+        (tag, qsel), and only an equal select hits."""
         sets = len(self.tags[plane][bank])
         ways = self.tags[plane][bank][tile % sets]
         tag = tile // sets
         nru = self.nru[plane][bank]
         for way in (0, 1):
-            if ways[way] == tag:
+            if ways[way] == (tag, qsel):
                 nru[tile % sets] = 1 - way
                 return True
-        if ways[0] is None:
+
+        # the block with the other select is replaced in its own way, so
+        # that it never sits in both
+        stale = [way for way in (0, 1) if ways[way] is not None and ways[way][0] == tag]
+        if stale:
+            victim = stale[0]
+            self.reallocations += 1
+        elif ways[0] is None:
             victim = 0
         elif ways[1] is None:
             victim = 1
         else:
             victim = nru[tile % sets]
-        ways[victim] = tag
+        ways[victim] = (tag, qsel)
         nru[tile % sets] = 1 - victim
         return False
 
@@ -306,6 +315,6 @@
         mask = 0
         for b in range(4):
             for i, plane in enumerate(("luma", "chroma")):
-                if banks[b][plane] is not None and not self.lookup(plane, b, banks[b][plane]):
+                if banks[b][plane] is not None and not self.lookup(plane, b, banks[b][plane], desc.qsel):
                     mask |= 1 << (2 * b + i)
         return mask
