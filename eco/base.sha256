# sha256 of release 1.1's final database (the hold ECO's 6_final.odb) from run R21, a make signoff of commit 643584f
765b6b4896bc25ed7efde19e40cd380e413d7c63dfc3f322aea25b24c5492a91  6_final.odb
