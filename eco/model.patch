--- a/model/lane.py
+++ b/model/lane.py
@@ -126,4 +126,6 @@
 
     def status(self):
         """STATUS of an idle lane."""
-        return (self.results_valid << 24) | (self.status_word << 16) | (self.status_pass << 8)
+        flagged = int(self.results_valid and self.results[5] != 0)
+        return (flagged << 25) | (self.results_valid << 24) | (self.status_word << 16) \
+            | (self.status_pass << 8)
