--- a/model/shaper_model.py
+++ b/model/shaper_model.py
@@ -468,6 +468,7 @@
 
     def __init__(self, subscribers=DEFAULT_SUBSCRIBERS):
         self.ports = [Partition(subscribers) for _ in range(PORTS)]
+        self.bist_mode = False
         self.reset()
 
     def reset(self):
@@ -477,6 +478,7 @@
         self.age_interval = AGE_INTERVAL_RESET
         self.frame_count = [[0] * LEAVES for _ in range(PORTS)]
         self.byte_count = [[0] * LEAVES for _ in range(PORTS)]
+        self.capture = [None] * PORTS     # (leaf, byte count) taken by the port's last frame counter read
         # Initialisation is instant here, so STATUS bit 0 reads 1 at once.
         self.initialised = True
 
@@ -497,6 +499,12 @@
     def advance(self, cycles):
         self.time_base = (self.time_base + cycles) & WORD_MASK
 
+    def set_bist_mode(self, active):
+        """Enter or leave mbist. The memories' hold releases every capture on the way in and out. What the
+        March test leaves in the counters is not modelled."""
+        self.bist_mode = active
+        self.capture = [None] * PORTS
+
     # REGISTERS
     @staticmethod
     def _counter_address(address):
@@ -513,7 +521,15 @@
             if decoded is None:
                 return 0
             port, kind, leaf = decoded
-            return (self.byte_count if kind else self.frame_count)[port][leaf]
+            # A counter read in mbist returns no determined value and takes no capture.
+            if self.bist_mode:
+                return None
+            if not kind:
+                self.capture[port] = (leaf, self.byte_count[port][leaf])
+                return self.frame_count[port][leaf]
+            if self.capture[port] is not None and self.capture[port][0] == leaf:
+                return self.capture[port][1]
+            return self.byte_count[port][leaf]
         if address == ADDRESS_ID:
             return BLOCK_ID
         if address == ADDRESS_TIME:
@@ -531,9 +547,11 @@
             self.ports[address >> 13 & 0x3].write(address & 0x1FFF, data)
         elif address & 0x4000:
             decoded = self._counter_address(address)
-            if decoded is not None:
+            if decoded is not None and not self.bist_mode:
                 port, kind, leaf = decoded
                 (self.byte_count if kind else self.frame_count)[port][leaf] = data
+                if self.capture[port] is not None and self.capture[port][0] == leaf:
+                    self.capture[port] = None
         elif address == ADDRESS_TIME:
             self.time_base = data
         elif address == ADDRESS_AGE_INTERVAL:
