8420ba953651e864cc14ff57ef09e4e3764c52b4e3292d51679c3bef8a4acd4e  6_final.odb
a54f36dc09fc2612f47ef7c9d0ca3a250dcd31ede561a79fac7383a5195c2600  6_final.def
d70e3690c209296cf906bd07ee0061328db9cd7ee0aab1e214de0c390e3e55ef  6_final.v
